======================
mcp integration notes
======================

These notes are for the chip team that places two ``mcp`` blocks, one a line port, beside the OTUCn framer, the
FlexO framer and the control-plane block. The ports, registers and reset sequences are specified in the interface
document; here we collect what the chip must provide and what it gets.

Clocks
------

* ``clk_1g`` comes from the chip clock controller at 1.000 GHz. The block divides it by 2 and by 4 on its own
  (``clk_d2``, ``clk_d4``) from one root, so the chip balances one clock pin a block.
* Insertion delay from the ``clk_1g`` pin is at most 350 ps to the clk_1g registers and 420 ps to the divided
  registers, with at most 80 ps of skew over all three clocks, at SS with OCV. The chip balances this root against both
  framers and the control-plane block, so the measured figures in the README are the ones to budget with.
* ``scan_clk`` (100 MHz) is used in shift mode only. ``scan_mode`` selects it at the root mux.
* The management port is timed against the control-plane block's own divide-by-4 clock. The two agree only after a
  div_sync, which the control-plane block must issue after every ``rst_n`` and whenever it moves its own phase.

Resets and div_sync
-------------------

* ``rst_n`` is active low and synchronous to ``clk_1g``. It must be low for at least 32 clk_1g cycles and must be
  sampled high on at least one clk_1g edge before it falls.
* ``div_sync`` is a one-cycle pulse on ``clk_1g``. From its sampling edge ``E`` the management port is disabled until
  ``E+24``, and clk_d4 rises at ``E+16`` and every fourth clk_1g edge after it.
* During a phase move ``mgmt_out_valid`` can fall while a word is offered, without a transfer. The word is offered
  again, unchanged, once the phase is set. A neighbour that follows the usual valid/ready rule strictly must allow for
  this, since it is the only way to keep the port quiet while the two clocks disagree.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - interface
     - clock
     - budget used inside the block
   * - OTUCn tap (``otu_tap_*``)
     - clk_1g
     - input delay 400 ps (minimum 30 ps)
   * - FlexO tap (``flexo_tap_*``)
     - clk_1g
     - input delay 500 ps (minimum 30 ps)
   * - ``div_sync``, ``rst_n``
     - clk_1g
     - input delay 400 ps (minimum 30 ps)
   * - management ingress and egress (``mgmt_*``)
     - clk_d4
     - input delay 1.8 ns, output delay 2.0 ns against 250 MHz; every output, ``mgmt_in_ready`` included, leaves
       from a flop
   * - scan ports
     - scan_clk
     - input and output delay 5.0 ns in shift mode

Every port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF in the block's constraints. Port budgets count
from the mean clock arrival at the block's registers, as the chip's sign-off does.

* The framers must keep two beats of one framer on one slice or instance at least 4 clk_1g cycles apart. A beat that
  breaks the rule is dropped and counted as an overrun.
* The taps have no back pressure. Beats that arrive while the logic behind them is in reset are dropped.

Pins and floorplan
------------------

* West edge: the OTUCn and FlexO tap pins, in the framers' slice order, slice and instance 0 at the south, in eight
  bands of one slice each.
* East edge: the management ingress and egress.
* South edge: ``clk_1g``, ``scan_clk``, ``div_sync``, ``rst_n`` and the scan pins.
* Signal and supply routing stays on M1 to M7. The M7 straps of the power grid are the block's supply pins.

Power
-----

The static IR-drop limit of 2% a rail is shared between the block and the chip grid above it, since their drops add.
We keep 0.5% inside the block and leave 1.5% for the chip levels (specification, section Power and IR drop). The
macro power used for the grid is 1.2 mW a deskew macro and 0.8 mW for every other macro.

Scan
----

The block has full scan in 16 balanced chains (``scan_in[15:0]`` to ``scan_out[15:0]``), shifted with
``scan_mode`` = 1 and ``scan_en`` = 1 on ``scan_clk``. The ASAP7 scan flop has only an inverted output, so a chain of odd
length returns its data inverted. The chain lengths are listed with the hand-off views.

Hand-off views
--------------

``make views`` writes every view from the final database into ``views/`` under the build folder. The abstract
session writes the layout, both netlists and the parasitics, and each corner then has a timing session of its own,
so that no figure of one corner reaches the other's model.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - ``mcp.gds``
     - the filled layout, as streamed by the flow's finishing stage
   * - ``mcp.lef``
     - the abstract: outline, every signal pin with its layer and shape as placed, ``VDD`` and ``VSS`` on the M7
       straps, and an obstruction over the whole block on M1 to M7
   * - ``mcp_SS.lib``, ``mcp_FF.lib``
     - the timing models with the block's OCV: setup and hold of every input against the ``clk_1g`` pin,
       clock-to-output of every output, the insertion delay of ``clk_1g`` (``min_clock_tree_path``,
       ``max_clock_tree_path``), pin capacitances, the outline's area and the leakage at that corner
   * - ``mcp.v``
     - the final netlist, for simulation and timing
   * - ``mcp_lvs.v``
     - the same netlist with supply connections and the tap and fill cells, for the chip's LVS
   * - ``mcp_SS.spef``, ``mcp_FF.spef``
     - parasitics of the routed block; the kit has one extraction rule set, so both files hold the same values
   * - ``mcp_func_SS.sdc``, ``mcp_func_FF.sdc``, ``mcp_shift_SS.sdc``, ``mcp_shift_FF.sdc``
     - the chip owner's constraints for each mode and corner: clocks at the block's pins and the port budgets,
       nothing inside the block

The per-clock-pair report comes from ``make signoff`` (``checks/clock_pairs/clock_pairs.rpt`` in its output folder),
with setup and hold for every pair of clk_1g, clk_d2 and clk_d4 in functional mode and for scan_clk in shift mode,
at SS and FF.

The abstract and both timing models are also kept in the repository under ``handoff/``. ``make handoff`` copies
them there from the build folder, and signoff checks on every run that they equal the views just built (Liberty
figures within 1% or 0.5 ps). A change to the final database therefore needs a new copy.

Reading the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~

* Every arc relates to ``clk_1g``, including those of the management port, whose registers run on clk_d4. A
  Liberty model can't carry the block's own divided clock, so the chip must time the management port from the
  neighbour's clk_d4 to the ``clk_1g`` pin with a multicycle path of 4 (setup) and 3 (hold), which is what the
  block's clk_d4 registers see after div_sync.
* The models carry the block's OCV (5% on cells and wires, 10% on the SRAMs). The model writer leaves the timing
  derates out, so each corner's model is written without them first. Every arc is then timed again on the final
  database at the same corner, with and without the derates, the way the writer takes it, and the difference is
  added to the writer's figure. A clock-to-output table is scaled by the ratio of the two instead, because every
  stage of an output path is a cell or a wire with the same derate, so the ratio holds at every load. The chip
  must therefore leave the ``mcp`` instance out of its own derates (a derate of 1.0, early and late, on the
  instance), or the block's OCV is counted twice.
* The writer indexes a clock-to-output table by the whole load on the block's output driver, while the chip's timer
  gives it only the load outside the block. Each table is therefore read again at the chip's load plus the block's
  own wire on that output.
* The models have no driver on the inputs. The chip's own drivers take their place.
* An output has one clock-to-output table, the latest. The chip's hold check on the management outputs therefore
  sees the latest delay at the fast corner too.
* The leakage is the cell libraries' figure at that corner, with the SRAMs' typical figure, so it is an estimate.
  The workload power is in the power section.

On the final database of run ``clean_4225436`` before its ECO stage, the derates changed the figures by these amounts,
so a model without them was optimistic by as much. On the signed database of the same run the ranges over all arcs
were +14.5 to +51.7 ps on inputs, +24.3 to +31.5 ps on outputs and -1.8 to +18.0 ps on insertion at SS, and
+9.7 to +30.2, +15.2 to +18.6 and -1.1 to +12.6 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - SS (ps)
     - FF (ps)
   * - setup at the tap, control and scan pins
     - +14.5 to +28.2
     - +9.7 to +17.6
   * - setup at the management inputs
     - +20.6 to +51.7
     - +13.3 to +30.2
   * - hold at every input pin
     - +14.8 to +28.9
     - +10.0 to +18.0
   * - clock-to-output
     - +23.9 to +31.3
     - +14.9 to +18.5
   * - latest insertion delay
     - +17.5 to +18.0
     - +11.9 to +12.6
   * - earliest insertion delay
     - \-1.8 to \-1.6
     - \-1.1 to \-0.9

The block's own wire on an output is 0.07 to 0.22 fF there, which was worth up to 1.1 ps of clock-to-output.

Reading the chip owner's constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block was closed with its port budgets counted from the mean clock arrival at its own registers. At the pins
that arrival becomes each clock's latency (``set_clock_latency``), so the budgets keep the values of the port
timing table. ``clk_d4`` is a virtual clock, the control-plane neighbour's divide-by-4 clock, in phase with the
block's clk_d4 after div_sync. The mean arrivals of the final database of run ``clean_4225436`` were:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - clock
     - SS (ps)
     - FF (ps)
   * - clk_1g registers
     - 301.8
     - 205.0
   * - clk_d4 registers
     - 312.3
     - 212.2
   * - scan_clk, every register (shift mode)
     - 299.2
     - 202.6

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check-views`` compares the views with the final database, and ``make signoff`` runs the same two checks
as its steps ``views_abstract`` and ``views_liberty``. The abstract's pins must equal the placed pins in name,
direction, layer, shape and edge, and they must meet the floorplan's pin rules (taps west in slice order,
management port east, clock, control and scan pins south, supply pins on M7 only). Every routing layer must be
blocked over the core.

Each Liberty arc must equal STA on the final database at the same corner within 1 ps or 0.5%, timed as the model
is written: ``clk_1g`` followed through the divider gates to every register, the derates of the functional
constraints, no input driver and the outputs' 10 fF load. The same holds for pin capacitance and leakage. One STA
session a corner times every input at once, with each port and edge in a path group of its own.

On the final database of run ``clean_4225436`` before its ECO stage every one of the 6,020 arcs a corner agreed. Setup, hold and
insertion delay agreed within 0.01 ps at both corners, and clock-to-output was 0.29 to 0.75 ps under STA. The
session took about 90 s a corner at three threads. The check gives the same figures with signoff's parasitics,
whose SPEF equals the views' own apart from its header.

``make check-views-bad`` shows both checks rejecting a faulty case, and the failing cases of ``make signoff``
include it.

Repository
----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - folder
     - contents
   * - ``rtl/``
     - SystemVerilog, one module a file, with the project's models of the four SRAM macros in ``rtl/macros/``
   * - ``tb/``, ``model/``, ``tests/cases/``
     - the self-checking testbench, the Python reference model with its vector generator, and the generated vectors
   * - ``murphi/``
     - model checking of the engine context pipeline and the queue manager's pages
   * - ``constraints/``
     - one SDC a mode (``func``, ``shift``)
   * - ``flow/``
     - the Tcl flow library (``flow/lib/``) and the block's stage scripts (``flow/mcp/``), driven by make
   * - ``scripts/``
     - the project's own checks
   * - ``signoff/``
     - the sign-off configuration, the locked limits and the pending list
   * - ``doc/``
     - the specification (``plan.rst`` with ``budgets.rst``), the interface, the design review, model checking,
       these integration notes, the releases and the known weaknesses
   * - ``runs/``
     - the table of runs, a record of each run that decided something, and ``signoff.csv``, the figures that
       signoff's record check compares with
   * - ``handoff/``
     - the committed abstract and timing models, generated by ``make views`` and ``make handoff``
