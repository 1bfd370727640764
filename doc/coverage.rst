====================
mcp code coverage
====================

Code coverage of the RTL is measured by the signoff coverage check, from the block's own testbench. The check builds
the bench with Verilator line and branch coverage, runs the twelve runs of design.json and the extra runs of
``signoff/mcp.toml`` (counter collisions, counting edges, overruns, engine moves, FCS type at a disable, aborts, counts
across a soft reset, sparse hunts, lockstep changes, a disable in an alignment soft reset, the hunt after an alignment
loss, beats missed in a hunt, stale markers, hunts past window 1,024 and markers that end their window), merges their
data and counts
the lines and branches of the RTL, with the instances of a module counted once. Both figures must reach 90%. Constant
functions (the CRC matrices of ``mcp_delineator_crc``) are not counted, because they are evaluated only at
elaboration. The check fails when it cannot run, when an exclusion matches nothing, and when a ``coverage_off``
pragma stands in the RTL.

We run it with::

    make coverage

The target runs ``signoff run signoff/mcp.toml --only coverage`` into ``build/coverage/signoff`` and then
``scripts/coverage_modules.py``, which merges the same run's data with ``verilator_coverage`` and prints the
per-module table below into ``build/coverage/modules.txt``. That table leaves out the bench and the macro models, and
it judges nothing. It counts Verilator's coverage points (a line point stands for a block of statements), so its
totals differ from the check's line count. It fails when a run's data file is missing or a line of the data cannot be
read. ``make test`` runs the target on every landing.

Results
-------

The figures below were taken with the counter bank of the run record "Routing demand over the counter bank" and the
sixteen runs (``signoff run --only lock,design,bench,coverage``, run ``cov_bank``), with the exclusion of
``signoff/mcp.coverage.toml`` included in the configuration.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - result
     - bar
   * - lines (signoff)
     - 99.481 %
     - 90 %
   * - branches (signoff)
     - 98.594 %
     - 90 %
   * - line points, design RTL only
     - 97.8 % (351 of 359)
     - none
   * - branch points, design RTL only
     - 98.1 % (526 of 536)
     - none
   * - wall time of the coverage check, 3 cores
     - 114 s
     -

At commit c5eea87, with the RTL mends of the six port faults and their runs, the check read 99.500 % of lines and
98.793 % of branches (``signoff run --only lock,design,bench,coverage,mutants``). At commit dd982aa, with the mends of
three more faults and their runs, the same command read 99.512 % of lines and 98.818 % of branches (99.4 % and 98.5 %
by the design's own bench alone), and an engine word with exactly one zero bit is now reached. At commit 575d8d3,
with the hunt's window rule and its four runs (stale markers, a hunt past window 1,024, a marker that ends its
window), it read 99.514 % of lines and 98.832 % of branches (99.3 % and 98.1 % by the design's own bench alone),
with the same branches left as listed below. The table above and the modules below were not taken again.

Without the exclusion the check read 99.486 % of lines (1548 of 1556) and 98.457 % of branches (638 of 648) at
commit ``70b5d0b``, before the counter-bank change; it was not run again without it.

Exclusions
----------

Only code that no functional input can reach is excluded. The exclusions stand in ``signoff/mcp.coverage.toml``, each
with its reason.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - module
     - code
     - reason
   * - ``mcp_mgmt_config``
     - ``end else if (write_control) begin`` (control group)
     - The control group's clock gate opens only on a ``CONTROL`` write or in reset, so at every functional edge
       outside reset ``write_control`` is high and the hold arm is never taken. It is reached only with the gate's
       test enable in shift mode. The exclusion takes out the decision, both arms, and its three lines.

Modules
-------

Every module reaches 90% of its branch points. ``mcp_delineator_crc`` shows 2 of 10 line points in the table because
8 of its points are the constant functions, which the signoff check does not count. The lowest modules are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - module
     - line points
     - branch points
   * - ``mcp_mgmt_counters``
     - 33 of 33
     - 44 of 48 (91.7 %)
   * - ``mcp_deskew``
     - 21 of 21
     - 13 of 14 (92.9 %)
   * - ``mcp_mgmt_config``
     - 11 of 11
     - 13 of 14 (92.9 %), the excluded arm
   * - ``mcp_deskew_write``
     - 8 of 8
     - 30 of 32 (93.8 %)

Functions not exercised
-----------------------

The branches below are reached by no run. They are real functions of the RTL, so we keep them counted. Each can be
reached by an extension of an existing run, because the bench already has the twelve runs that the check allows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - place
     - what no run does
   * - ``mcp_delineator_record.sv:137``
     - A frame that passes ``MAX_LENGTH`` in the same engine word that carries its abort, which ends it with status 3
       instead of 2.
   * - ``mcp_deskew.sv:413``
     - An overrun restart while an aligned row waits in the row register because the byte order is stalled by a full
       feed queue, so the row is withdrawn.
   * - ``mcp_deskew_write.sv:159``
     - A third entry for the holding queue while two wait. This needs OTUCn beats in consecutive clk_1g cycles, which
       breaks the tap rate rule.
   * - ``mcp_deskew_write.sv:194``
     - More than seven dropped beats of one framer in one clk_d4 cycle. Only the FlexO side can drop two a clk_1g
       cycle, so this needs beats of both taps in every clk_1g cycle, far beyond the tap rate rule.
   * - ``mcp_mgmt_counters.sv:70``
     - A 16-bit counter that saturates at 0xFFFF. No run counts 65,535 events on one counter.
   * - ``mcp_mgmt_counters.sv:131``
     - A frame dropped for lack of a page in the same clk_d4 cycle as a status-5 egress word of the same channel, so
       that both increments of that ``BUFFER`` counter meet in its adder.
   * - ``mcp_mgmt_counters.sv:146``, ``149``
     - Dropped aborted or short frames of one channel reported by both engines in one cycle. A channel is on one
       engine at a time, so this needs the channel moved to the other engine while its old engine still holds words
       of it.

The two deskew write items are reached only when a framer breaks the tap rate rule, which the interface specifies
as an overrun. The vector generator checks the rule and lets a run break it only for the beats that the run names, as
the errors run does for one FlexO beat, so these items fit an extension of that run.

What was not run
----------------

* Toggle coverage is not reported. The check holds only emitted Verilog and RTL without procedures or branches
  to toggles, and its run on this design gives no toggle figure.
* Shift mode is not simulated on the RTL, so the excluded hold arm is never exercised. The scan shift of the
  netlist is covered by the project's own scan shift check.
* The figures hold for ``ENGINES`` = 2, the value in the RTL. Code that only other engine counts would use is not
  measured.
