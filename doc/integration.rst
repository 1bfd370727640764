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

``make views`` writes the GDS, an abstract LEF, Liberty at SS and at FF (each written in its own timing session),
the final netlist, SPEF for each corner and the SDC for the chip owner, and the per-clock-pair timing report gives
setup and hold for each clock pair in both modes at both corners.
