Global placement with the routing layer adjustments
===================================================

Global placement runs in routability mode, in which it routes the block globally and inflates cells in congested
tiles. In ``clean_1eba415`` it did so without the layer adjustments that global routing uses later, saw 0.34% of its
tiles overflowed, and inflated the cells by 0.34%. Run ``place_adjust`` (scratch clone of 1984a40, not committed)
set the global routing stage's adjustments (M2 0.5, M3 0.45, M4 to M7 0.25) ahead of ``global_placement``, to see
whether placement would then spread the counter bank. Placement and the clock tree ran at 6 and 8 threads, global
routing at 8.

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 2697 (2.07%)        (first routability iteration)
   [INFO GPL-0051] Inflated area:                 195.198 um^2 (+1.21%)

.. list-table::
   :header-rows: 1

   * - figure
     - ``clean_1eba415``
     - ``place_adjust``
   * - placement: window over the bank, cell area (x 60 to 100, y 20 to 140 um)
     - 52.6%
     - 48.4%
   * - placement: window's signal pins per um2
     - 14.2
     - 13.1
   * - placement setup WNS 1g / d2 / d4 (ps, ideal clocks)
     - +173 / +85 / +278
     - +175 / +108 / +274
   * - global route: extra iterations, overflow
     - 15, none
     - 12, none
   * - global route: M2 / M3 demand over the block
     - 47.8% / 59.7%
     - 49.9% / 62.5%
   * - global route: window's M5 / M6 usage against the rest
     - 80.3% / 71.6% against 60.1% / 44.7%
     - 82.4% / 66.2% against 60.0% / 43.9%
   * - global route after repair, setup WNS 1g / d2 / d4 (ps)
     - +80 / +0.0 / +117
     - +60 / +38 / +58
   * - hold cells on the global routes
     - 842
     - 1,049

The window count is a one-off odb script over the placed databases, and the usage figures come from the GCell grid that
global routing saves in the database. The adjustments moved the bank by little: 4 points of cell area left the
window, and global routing saw the window as busy as before on every layer. The demand is the bank's own wiring,
which placement can only spread (``bank_demand.rst``), so the flow keeps global placement as it was, and the fix went
into the RTL and the scan order instead.

The detailed router was started on this database at 12 threads with ``MALLOC_ARENA_MAX=4`` and stopped in pin access,
to free the machine for the pass with those fixes; no router figure came from this run.
