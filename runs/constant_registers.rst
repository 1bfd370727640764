Constant registers and tie cells
================================

Synthesis runs every optimization with ``-keepdc`` (section Generic synthesis of ``flow/synth.tcl``), so a register
whose input is constant stays in the netlist as a flop. The synthesized netlist of 2830a59, which equals that of run
``sign_b338a54``, held 16,130 flops, and 94 of them can only ever hold a constant. Placement then gave every load of
the two constants its own tie cell, and the final database of ``sign_b338a54`` holds 1,453 tie cells. This note lists
the constant registers, says which of them were removed from the RTL, and gives the tie cells a rule.

Finding the constant registers
------------------------------

We took the flow of ``flow/synth.tcl`` up to the point where flops carry their RTL names (before ``dfflibmap``) in a
scratch script outside the repository, and ran ``opt_dff -nodffe -nosdff`` on that design without ``-keepdc``, then
ABC on generic gates followed by ``opt_dff`` and ``opt_dff -sat`` until nothing changed. Every line ``Setting
constant`` of those runs is a constant register. We also read the mapped netlist ``build/mcp/synth/mcp.v`` for flops
whose D pin is on a tie net. The lists overlap, and their union is 94 register bits::

   Setting constant 0-bit at position 0 on u_tap_select.g_otu[0].u_select.entry[38]_reg ($_DFF_P_) from module mcp.
   Setting constant 1-bit at position 0 on u_queue_manager.g_input[0].u_input.held_sof[1]_reg ($_DFF_P_) from module mcp.
   Setting constant 0-bit at position 0 on u_byte_order.engine_used[63]_reg ($_SDFFE_PP0P_) from module mcp.

The plain ``opt_dff`` finds 36 of them, ABC and the SAT pass add the rest, and the mapped netlist holds 42 flops
with a tied D. Some are constant only because another constant register feeds them (``held_sof[1]`` because of
``record_sof[1]``). The SAT pass also merged ``u_deskew.last_pick`` with its equal flop, which is the other reason for
``-keepdc`` and not a constant.

.. list-table::
   :header-rows: 1
   :widths: 26 6 22 30 16

   * - register (bits)
     - count
     - source
     - meant to hold, and why it is constant
     - outcome
   * - ``u_tap_select.g_otu[*].u_select.entry[38]``
     - 8
     - ``mcp_tap_instance.sv``, entry register
     - tag bit 2 of an OTUCn entry. The row code has two bits, and the entry format has room for the three bits of
       the FlexO frame number.
     - removed
   * - ``u_deskew.g_write[*].u_write.drops_seen[0][1]``
     - 8
     - ``mcp_deskew_write.sv``, overrun counts
     - upper bit of the OTUCn drop count. That framer drops at most one beat a cycle.
     - removed
   * - ``u_byte_order.engine_used[*][1]``
     - 32
     - ``mcp_byte_order.sv``, disabled channels
     - upper bit of the engine that a channel was enabled on. With two engines an engine field beyond the last
       engine acts as engine 0, so the bit stays at its reset value.
     - removed
   * - ``u_byte_order.g_emit[*].u_emit.rest[0]``
     - 2
     - ``mcp_order_emit.sv``, channel walk
     - channel 0 among the channels after the current one. The lowest channel of a set is never in the rest.
     - removed
   * - ``g_engine[*].u_delineator.body_coded2[63]``, ``body_count2[6]``
     - 4
     - ``mcp_delineator.sv``, stage 2
     - the 64th kept bit and count bit 6. The first bit of a word is never a body bit, so at most 63 are kept.
     - removed
   * - ``g_engine[*].u_delineator.body_mark2[3:0]``, ``[63:61]``
     - 14
     - ``mcp_delineator.sv``, stage 2
     - event marks. A mark falls on the fifth one of its run, after at least four kept bits, and the two bits after
       it are never kept.
     - removed
   * - ``g_engine[*].u_delineator.open_data3[63]``, ``open_bytes3[3]``
     - 4
     - ``mcp_delineator.sv``, stage 3
     - the 64th bit and count bit 3 of the frame that opens in a word, which has at most 63 bits (7 bytes)
     - removed
   * - ``g_engine[*].u_delineator.record_data[127]``, ``record_sof[1]``, ``record_status[5:4]``
     - 8
     - ``mcp_delineator.sv``, stage 4
     - the open record's last bit, start flag and upper status bits. It always starts a frame and ends GOOD or with
       an FCS error.
     - removed
   * - ``u_queue_manager.g_input[*].u_input.held_data[127]``, ``held_sof[1]``, ``held_status[5:4]``
     - 8
     - ``mcp_queue_input.sv``, buffer
     - the same fields of the held open record
     - removed
   * - ``u_mgmt_port.u_egress.response_entries[*][50:48]``
     - 6
     - ``mcp_mgmt_egress.sv``, response queue
     - the reserved field of a response word, which ``mcp_mgmt_port`` sets to zero
     - kept, see below

Constant bits are now driven by an ``assign`` beside the stage register, and the register loads the other bits, so
every other register keeps its name. The one exception is ``engine_used``, which is declared one bit a channel for
up to two engines, so its bits are numbered by channel (``engine_used[c]``, formerly ``engine_used[2c]``).

Removing these bits makes further bits constant or unread, and synthesis of the new RTL showed them: the eighth byte
of the open record is masked by its byte count (at most 7), so ``record_data[126:120]`` got a tied D and
``open_data3[62:56]`` lost its loads, and ``record_count[7]`` and ``held_count[7]`` follow ``open_bytes3[3]``. These
are removed as well (``open_data3[63:56]``, ``record_data[127:120]``, ``held_data[127:120]``, ``record_count[7]``,
``held_count[7]``). Of the 134 flops that go, 88 are in the table and 46 follow from them.

``response_entries`` is an unpacked array of whole response words. A constant field inside an array word cannot be
given its own continuous assignment (Icarus rejects that beside procedural writes to the same word), and a narrower
word would renumber the 61 bits that stay. These 6 flops are kept.

``-keepdc`` stays in ``flow/synth.tcl``. The six reserved bits still need it, and so does the merge of
``u_deskew.last_pick`` into ``read_framer``, which the register comparison cannot pair.

Tie cells
---------

Synthesis maps each constant to one tie cell (``hilomap -singleton``), and ``repair_tie_fanout`` in the TIE CELLS
section of ``flow/mcp/place_global.tcl`` gave each load its own cell, so that global placement puts it beside its
load. The ``-max_fanout`` option of ``repair_tie_fanout`` in this OpenROAD is parsed and not used (the command passes
only the port, the separation and the verbose flag on), so the rule is applied by the flow itself, after global
placement, when the loads have places.

The rule is a fanout of at most 8 and a distance of at most 10 um (Manhattan) from the tie cell to each load. A tie
net is then at most 8 pins of about 0.6 fF and 80 um of wire at the kit's 0.173 fF/um, 18.7 fF together, which is
within the 46.08 fF that an x1 output of the kit may drive at SS (``INVx1_ASAP7_75t_L``, pin Y). No timing check
covers a net without transitions, so the tie net is held to that figure. Loads are grouped in tiles of 5 um, up to 8
a group, and the tie cell that stays moves to the centroid of its group, so no load is more than 10 um away from it.
The sharing runs after the gate enables are tied again, so their ties take part.

The 16 tie cells that ``repair_tie_fanout`` gives the scan outputs have no load once the chains drive those ports
(``net514`` to ``net529`` in ``4_global.odb`` of ``sign_b338a54``, each with the tie cell alone), and they stayed in
the final database. The sharing step removes them.

We counted on copies of the databases of ``sign_b338a54`` with a scratch script in the build folder: the TIE CELLS
section on ``3_pdn.odb``, and the TIE CELL SHARING section on ``4_global.odb``, which the same flow placed. Global
placement was not run.

.. list-table::
   :header-rows: 1

   * - database
     - tie high
     - tie low
     - total
     - largest fanout
   * - ``3_pdn.odb``, as synthesized
     - 1 (514 loads)
     - 1 (557 loads)
     - 2
     - 557
   * - after ``repair_tie_fanout``, and ``4_global.odb`` of ``sign_b338a54``
     - 514
     - 557
     - 1,071
     - 1
   * - ``4_global.odb`` after sharing
     - 66
     - 92
     - 158
     - 8
   * - ``final.odb`` of ``sign_b338a54``
     - 705
     - 748
     - 1,453
     - 1

The loads of the shared nets lie at most 3.7 um from their tie cell in ``4_global.odb``. The final database also
holds 191 tie cells of each constant that the clock stage adds for the enable and test pins of the gates it builds
(``tie_cell`` in ``flow/lib/backend.tcl``, one cell a pin). Those are outside this rule, so the final database is
expected to hold about 158 + 382 = 540 tie cells. That figure is an estimate until a full run is made.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 2830a59
     - with the change
   * - synthesized cells (``build/mcp/synth/cells.rpt``)
     - 104,577
     - 103,043
   * - flops
     - 16,130
     - 15,996
   * - cell area (um2, synthesis)
     - 20,505.9
     - 20,313.6
   * - flops with a constant D in the mapped netlist
     - 42
     - 0

Synthesis of the new RTL holds no flop whose D pin is on a tie net. The cells that go besides the 134 flops are the
logic that fed or read the constant bits.

``signoff run signoff/mcp.toml --only lock,design,bench -j 3 --out build/signoff/const`` passed before and after
the change (the last run after it at ``-j 2``)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        16 of 16 items passed, 48 s
   SIGNOFF PARTIAL mcp (not signed off): 3 passed; not run: coverage, mutants, gatesim, size, equiv, rtl, ...

Before the change the same three lines read 0 s, 17 s and 44 s. The bench figures did not change (egress 0.9615
words a cycle, end-of-frame latency 13.25 cycles).

The scratch search on the new RTL finds only the six ``response_entries`` bits and the ``last_pick`` merge.

Not run
-------

- ``equiv`` and ``rtl`` need a final database of the new RTL, so they wait for the next signing run. The removal is
  proved only by synthesis (each bit was shown constant by ``opt_dff``, ABC or the SAT pass) and by the bench.
- ``mutants``, ``coverage``, ``gatesim`` and the four-state simulation were not run.
- Global placement, the clock stage and routing were not run with the sharing, so its effect on placement, hold
  cells and routing is not measured, and the final tie cell count above is an estimate.
