========
Releases
========

Release 1.1 of ``mcp`` is signed off, and so is the block with the mends of the nine port faults seen after it.
The block with a tenth mend is laid out but not signed off yet. Release 1.0 was made as not signed off, with the
clock skew as its one listed miss.

The hunt's window rule
----------------------

The RTL mend of a tenth port fault, a late waiting marker that never went stale (commits 0d792e5 and be2eaa2, with
bench runs ``stale_hunt``, ``long_hunt`` and ``closing_marker``), is laid out by run ``flow_be2eaa2``, and
``handoff/`` took its views (053eea6). ``make signoff`` on that run's build folder with those views in place passed
every check that a signing run judges (29 passed; ``record`` failed against the figures of ``sign_13e92be``) and every
project check. No signing run of this layout has been made (``runs/flow_be2eaa2.rst``).

Three more port-fault mends
---------------------------

The RTL mends of the hunt after a row loss, beats missed in a hunt and a disable during an alignment soft reset
(commit 63579dd, with bench runs ``loss_hunt``, ``missed_hunt`` and ``reset_disable`` that fail before it) were laid
out by run ``flow_cf6461b``, whose ECO also mends the setup that the skew stage took from the byte order's lost-word
path. ``handoff/`` took its views (13e92be). Run ``sign_13e92be``, ``make signoff SIGNOFF_RECORD=--record`` at 13e92be
from a fresh clone with an empty build folder at 12 threads, repeated that layout stage for stage and printed:

.. code-block:: text

   SIGNOFF PASS mcp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGN-OFF SUMMARY PASS

Its figures are in ``runs/signoff.csv`` (commit 5a83df3) and its record is ``runs/sign_13e92be.rst``. No release run
was made on it.

Port-fault mends after release 1.1
----------------------------------

The RTL mends of six faults seen at the ports (commit 0318b0c, each with a bench run that fails before it) are laid
out by the flow of release 1.2, whose area and power goals are not taken up. Run ``sign_595b196`` (``make signoff``
at 595b196 from a fresh clone) passed every check but ``rebuilt``, whose views were then copied into ``handoff/``
(4b52198). Run ``sign_4b52198``, ``make signoff SIGNOFF_RECORD=--record`` at 4b52198 from a fresh clone with an empty
build folder at 12 threads, repeated that layout stage for stage and printed:

.. code-block:: text

   SIGNOFF PASS mcp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGN-OFF SUMMARY PASS

Its figures are in ``runs/signoff.csv`` (commit 0f8dae1) and its record is ``runs/sign_4b52198.rst``. The release run,
``signoff run signoff/mcp.toml --release`` at 0f8dae1 on the same build folder, printed SIGNOFF PASS mcp: 30 passed;
not applicable: frozen, antenna, levels, faults, in 53 minutes.

Release 1.1
-----------

Release 1.1 is the layout of run ``sign_b338a54``. It was built from the netlist, flow and constraints of commit
b338a54, and ``handoff/`` was refreshed from that run at commit cfdb900. The commits after b338a54 change only
``handoff/``, the records, the documents and the layout picture.

Signing run
~~~~~~~~~~~

Run ``sign_b338a54`` is ``make signoff SIGNOFF_RECORD=--record`` at commit b338a54 in a fresh clone with an empty
build folder, at 12 threads. Nothing was pulled into the clone or copied into it while it ran, and it took 3 hours 50
minutes. Signoff printed SIGNOFF FAIL on its ``rebuilt`` check alone, with 27 checks passed. The check failed because
``handoff/`` still held the views of an earlier run, and any run with a new layout fails it. Every project check of
the run passed, the clock-tree check included. Detailed routing took 55 minutes at 12 threads, with a peak of
20.1 GB and with glibc held to four malloc arenas, which the route stage sets.

``make handoff`` was then run on that run's views and committed as its own step (cfdb900), together with the figures
that the run recorded (40060c4). The timing audit of the functional mode at SS took 41 minutes in the run, inside its
time-out. The patience of signoff's tools is three times their time-outs (``signoff/mcp.toml``).

Release run
~~~~~~~~~~~

The release run is ``signoff run signoff/mcp.toml --release`` from the checkout at 40060c4 (cfdb900 with the run's
recorded figures), on the unchanged build folder of ``sign_b338a54``:

.. code-block:: text

   signoff run signoff/mcp.toml --release -j 12 -D build=<the run's build folder> --out build/signoff/release
   SIGNOFF PASS mcp: 30 passed; not applicable: frozen, antenna, levels, faults

It took 60 minutes, 45 of them in the timing audit of the functional mode at SS. The lock was compared, ``handoff/``
equalled the views that the run built (rebuilt 3 of 3) and the run's figures equalled ``runs/signoff.csv`` (record 19
of 19). Four checks had nothing to judge:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - reason
   * - ``frozen``
     - the configuration freezes no block
   * - ``antenna``
     - the kit has no antenna rules
   * - ``levels``
     - there is no hardened block
   * - ``faults``
     - no fault case is listed

``runs/sign_b338a54.rst`` has the lines of both runs.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The skew over the three clocks is 76.8 ps at SS and 61.0 ps at FF in ``sign_b338a54``, against 80 ps. These changes
brought it there (budgets document, sections Levelled taps and the trunk rule, and Balance on the routed database):

* The second revision of the clock distribution (``runs/clock_levels.rst``). Tap drivers have at most five gates, and
  tap buffers have at most four drivers, with twins on leg buffers of their own. The trunk, tap and tap-driver nets
  are on M6 and M7 with a rule of twice the spacing, and the flavour balance runs on the global routes
  (``flow/mcp/balance.tcl``).
* Twin forks (``runs/clock_forks_ff.rst``). The twin legs of a quadrant hang on depth-1 buffers of their own, at most
  four each, so no depth-1 fork carries more than four inputs. Before the change 13 did (design review, row 27).
* The skew stage in four one-corner sessions. These are the SS trim, an FF trim bounded by the SS windows, the SS trim
  again and an FF report.
* The trunk rule at the layers' own width, since twice the width failed signoff's DRC in ``sign_a4f307b``. The router
  kept every trunk net on M6 and M7 and routed in 7 iterations. No trunk net has more than 10 um on M4 and M5, where 29
  did before.
* Placement in two stages, so that CI stops after global placement, and a placement that no longer depends on the
  back-end scripts (``runs/place_repeat.rst``). Run ``sign_b338a54`` placed the netlist exactly as ``sign_a4f307b``
  did.

The fallback of the plan (design review, row 25) was not built, because the revision met the skew without it.

Hand-off
~~~~~~~~

After ``make signoff`` the hand-off is in the build folder under ``build/mcp/views/``:

* ``mcp.gds``
* ``mcp.lef``
* ``mcp_SS.lib`` and ``mcp_FF.lib``, with the block's OCV, each written in a session of its own corner
* ``mcp.v`` and ``mcp_lvs.v``
* ``mcp_SS.spef`` and ``mcp_FF.spef``
* the chip owner's SDC of both modes at both corners

``handoff/`` holds the abstract and the two models of this run, which signoff's rebuilt check compares with every
new build. The integration notes (``doc/integration.rst``) say how to read the views, and ``runs/clock_pairs.rst``
holds the setup and hold of every clock pair.

Repeatability
~~~~~~~~~~~~~

At a fixed thread count the flow repeats. The placed database of ``sign_b338a54`` is byte for byte that of
``sign_a4f307b``, and their clock trees gave the same figures. ``runs/place_repeat.rst`` has the cause of the one
earlier difference. A ``make signoff`` from a fresh clone of 2830a59 (the flow of b338a54) with an empty build folder
at 12 threads printed SIGNOFF PASS mcp: 30 passed and a passing summary in 3 h 46 min, with every figure equal to
those of ``sign_b338a54``. That run's logs are not kept in this repository.

Release 1.0
-----------

Since release 1.1, ``handoff/`` holds the abstract and models of run ``sign_b338a54``. This section describes
release 1.0 as it was made.

Release 1.0 was made as not signed off. Its layout and views are those of run ``clean_4225436``, which is the netlist
and flow of commit 4225436 with the ECO stage of commit dd2b86f. The views committed in ``handoff/`` at the time
described that run's database. Later commits changed only the project's checks, records and documents.

* The listed miss was the clock skew over the three clocks, 113.5 ps at SS against 80 ps (pending row
  ``clock_tree``). Every other target was met on that run.
* ``signoff run signoff/mcp.toml --release`` on the database of ``clean_4225436`` was started before the routing row
  was removed from the pending list. It gave SIGNOFF FAIL with 29 checks passed under the release bars (record 19 of
  19 among them), and routing failed only on that row. After the row was removed the routing check passed alone (6
  of 6). Every check of the command therefore passes on this database, and the block is not signed off because the
  project's clock-tree check fails on the skew.
* The hand-off was in the build folder after ``make signoff``, under ``build/mcp/views/``. It held ``mcp.gds``,
  ``mcp.lef``, ``mcp_SS.lib`` and ``mcp_FF.lib`` (with the block's OCV), ``mcp.v`` and ``mcp_lvs.v``, ``mcp_SS.spef``
  and ``mcp_FF.spef``, and the chip owner's SDC of both modes at both corners. The integration notes say how to read
  them, and ``runs/clock_pairs.rst`` holds the setup and hold of every clock pair.

Every view was rebuilt from a clean checkout with these commands:

.. code-block:: sh

   git clone <this repository> mcp && cd mcp
   mkdir -p /var/cache/mcp-build && ln -s /var/cache/mcp-build build    # an empty build folder
   make signoff      # every stage, the views, signoff and the project's checks
   make views        # already made by make signoff; redone only when the final database changes
   make handoff      # copies the LEF and the two models into handoff/ for signoff's rebuilt check

Run ``clean_4225436`` was made this way, from a fresh clone and an empty build folder, and its figures were the ones
in the release's table. Three things differed from what the documents then said:

* The four-state run of the final netlist could not start, because the clock script had renamed the net that the
  bench watched.
* The clock-pair script misread the clk_d2 pairs and shift hold.
* Our own pending row for routing made signoff's routing check fail, although every one of its items passed.

The first two are fixed and pass on the same database by hand, and the row is removed.
