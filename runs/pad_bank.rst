Spreading the counter bank at placement (two tries)
===================================================

Run ``pad_bank`` tried to spread the management counters' bank, where ``clean_97a5b5f`` left 61% of its router faults
(``clean_third.rst``). It was the flow of commit bdff223 with one change to ``flow/mcp/place.tcl`` in a scratch clone,
not committed, just ahead of global placement:

.. code-block:: tcl

   set bank_cells [get_cells -quiet u_mgmt_port.u_counters.*]
   puts "counter bank cells padded: [llength $bank_cells]"
   set_placement_padding -instances $bank_cells -left 2 -right 2

The floorplan and power grid databases of ``clean_97a5b5f`` were reused (same content). Placement at 12 threads
padded 3,865 cells and ended with the same setup figures as without padding (+173 / +85 / +278 ps). The window over
the bank (x 60 to 100, y 20 to 140 um) held the same cells on both placed databases, by the one-off window count
used in ``clean_third.rst``:

.. code-block:: text

   clean_97a5b5f 4_place.odb (made in clean_1eba415): cell area 2434 um2 (50.7%), 11,087 cells of no module name, 2,842 of u_counters
   pad_bank      4_place.odb: cell area 2435 um2 (50.7%), 11,090 cells of no module name, 2,843 of u_counters

So global placement does not read set_placement_padding here (only the detailed placer does), and the padding moved
nothing. The run was stopped in the clock tree stage, since the rest could only repeat ``clean_97a5b5f``. The next
try needs a lever that global placement reads: a partial placement blockage over the window, global_placement's own
padding (which is for every cell), or its global-routing-based routability mode (-routability_use_grt), judged by the
same window count at placement and the fault binning after the router's first iteration.

Second try: a partial placement blockage
----------------------------------------

The same scratch clone then put a partial placement blockage (odb::dbBlockage_create with setMaxDensity 45) over the
window ahead of global placement, in place of the padding. Global placement read it (147,350 dummy instances against
3,496 without), but the placement check then rejected the tap cells inside the blockage (DPL-0033), so the blockage
is now destroyed right after global placement and steers only that step. Placement at 12 threads then gave:

.. code-block:: text

   window over the bank: cell area 1142 um2 (23.8%), 5,225 cells of no module name, 1,357 of u_counters
   setup at placement (SS, ideal clocks): +171 / +58 / +270 ps   (+173 / +85 / +278 without the blockage)

The blockage halves the bank's cell area in the window and costs clk_d2 27 ps at placement. 45% is stronger than the
router needs to be shown; no clock tree, global route or detailed route was run on this placement, so its effect on
the router's faults is not known yet. The next pass should carry the blockage into the committed flow (placement
stage), perhaps at a milder density, and judge it at global route and after the router's first iteration against the
binning of ``clean_third.rst``.
