Fanout cap at placement and global route
========================================

Run ``sign_718bda0`` failed signoff's slew check on the scan enable's last buffer nets, BUFx24 nets of 60 to 100 SE
pins whose slew came out of the detailed route at up to 2.14 times what the global routes gave them, while nets of up
to 32 loads stayed within 1.08 times (``sign_718bda0.rst``). This note is the trial of the fix: every net is capped at
32 loads (``max_fanout`` in ``flow/mcp/setup.tcl``) in the placement stage's repair, and the global-route stage's
repair keeps the cap. All trials start from that run's databases, at 12 threads, with the flow of the commit that
lands this note; they stop at the hold sessions on the global routes, since the session had no time left for a
detailed route. No routed database has the cap yet.

First attempt: the cap at the global route alone
------------------------------------------------

With ``set_max_fanout 32`` before the global-route stage's ``repair_design`` only (``6_grt`` from ``sign_718bda0``'s
clock-tree database), the repair had not finished its first pass after 28 minutes, against under four minutes for the
whole repair without the cap. A stack sample of the process showed each fanout repeater of ``repair_design`` asking
the global router to route the dirty nets again (``RepairDesign::makeFanoutRepeater``, ``ensureWireParasitic``,
``GlobalRouter::updateDirtyRoutes``, ``FastRouteCore::run``). It was stopped, and the cap moved to the placement stage,
where the repair reads placement estimates.

Second attempt: the cap at placement
------------------------------------

``4_place`` from ``sign_718bda0``'s global placement, then the clock-tree stage, the global route and the three hold
sessions.

``4_place`` from ``sign_718bda0``'s global placement, then the clock-tree stage, the global route and the three hold
sessions. The clock-tree stage then stopped on a placement check (DPL-0033): its setup repair had added five buffers
for the first time and the stage did not legalize them. It now runs ``detailed_placement`` after that repair
(``flow/mcp/clock.tcl``), and the trial went on from there.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sign_718bda0``
     - with the cap
   * - placement repair
     - 307 buffers in 33 nets (33 slew, 4 capacitance violations)
     - 1,396 buffers in 557 nets (525 fanout, 33 slew, 3 capacitance violations)
   * - design area after placement, clock tree, global route (with macros)
     - 21,674, 22,225, 22,652 um2
     - 21,674, 22,226, 22,652 um2
   * - setup at SS, placement (ideal clocks)
     - +184 / +50 / +282 ps
     - +184 / -23 / +282 ps (30 endpoints of clk_d2)
   * - setup at SS, clock tree
     - +162 / +10 / +222 ps
     - +157 / +1 / +222 ps
   * - global-route repair
     - 183 buffers in 94 nets (95 slew violations)
     - 1,234 buffers in 378 nets (463 slew, 57 fanout violations)
   * - global-route stage
     - 35 minutes
     - 20 minutes
   * - setup at SS on the global routes, after hold
     - +157 / +1 / +227 ps
     - +129 / +4 / +144 ps
   * - hold cells (all in the shift session)
     - 4,881, 407.7 um2
     - 4,979, 433.5 um2
   * - nets of 8 loads or more; largest fanout; nets over 32 loads
     - 7,015; 100; 756
     - 7,993; 37; 1
   * - scan enable nets (SE loads): count, most loads, worst slew at SS / FF on the global routes
     - 226, 96, 236 / 245 ps
     - 840, 32, 252 / 152 ps
   * - worst slew of any net on the global routes, SS / FF
     - 250 / 245 ps
     - 254 / 202 ps

Slews are from ``scripts/net_slews.tcl`` on each ``6_grt.odb`` with its ``6_grt.spef``; the hold cells from
``scripts/hold_cells_by_pair.tcl``. Setup is clk_1g / clk_d2 / clk_d4.

In ``sign_718bda0`` the nets of 29 to 32 loads reached at most 1.08 times their global-route slew at SS once routed
and read at FF by signoff (199 nets over 120 ps), and those of 33 to 40 loads up to 1.28 times. With the cap the
worst net on the global routes reads 254 ps at SS, so the same growth would leave it near 274 ps against the 320 ps
limit. That is a prediction from one run's ratios, not a routed result: the next signing run routes it.

The cap costs no area that the design-area report shows (it rounds to 1 um2), since the repair puts more and smaller
buffers where it put few BUFx24 before. Setup on clk_d4 falls from +227 to +144 ps on the global routes and clk_d2
stays at its margin. The hold cells rise by 98 (25.8 um2): the shift session's first round found 3,171 endpoints under its
margin against 3,062, and the cause of the difference was not traced.
