====
Runs
====

One row a flow run, newest last. WNS and TNS are setup figures at SS with OCV and the requirements' uncertainty, in
ps, for clk_1g / clk_d2 / clk_d4; before the clock tree the clocks are ideal. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1
   :widths: 14 9 10 20 10 8 8 6 15

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - synth_first (``synth_first.rst``)
     - 84a35e2
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 111,308 cells, 21,164 um2 (ENGINES = 2)
   * - synth_domains (``synth_domains.rst``)
     - 1b2a6ea
     - synthesis
     - +390 / +390 / +652 (no wires)
     - 0
     - \-
     - \-
     - \-
     - 103,857 cells
   * - place_first (``place_lead.rst``, first column)
     - working tree before 84a35e2
     - placement
     - +178 / +103 / +286
     - 0
     - +23.8
     - \-
     - \-
     - 111,308 cells, 53.4% placed
   * - cts_first (``cts_first.rst``)
     - fe9e20b (scripts)
     - clock tree, no repair
     - -380 / +52 / +203
     - \-
     - -157
     - 0 (global route)
     - \-
     - skew 317 ps
   * - place_lead (``place_lead.rst``)
     - fe9e20b
     - placement
     - +175 / +74 / +276
     - 0
     - +24.1
     - \-
     - \-
     - 104,680 cells, 53.0% placed
   * - cts_slvt, three tries (``cts_cells.rst``)
     - working tree after 70b5d0b
     - clock tree, no repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - skew 347, 284, 236 ps
   * - place_again (``cts_cells.rst``)
     - 70b5d0b
     - placement
     - +175 / +74 / +276
     - 0
     - +24.1
     - \-
     - \-
     - 104,680 cells, 53.0% placed
   * - cts_nobalance, cts_balance (``cts_cells.rst``)
     - 7fa9d46
     - clock tree, no repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - skew 256 and 134 ps
   * - cts_stalled (``cts_hold.rst``)
     - 7fa9d46
     - clock tree, stopped in hold repair
     - no setup violation
     - 0
     - -53 (8,129 endpoints under 10 ps)
     - \-
     - \-
     - \-
   * - cts_hold (``cts_hold.rst``)
     - df885e1
     - clock tree with repair
     - +81 / +47 / +227
     - 0
     - +10
     - \-
     - \-
     - 23,553 um2, 57%, skew 138 ps
   * - route_full (``route_first.rst``)
     - 2de6d2a
     - detailed routing, stopped in its second iteration
     - +74 / +15 / +195 (global route)
     - 0
     - +10
     - 0 (global route)
     - 64,076 after the first iteration
     - 1,094,913 um of global routes
   * - route_pass (``route_first.rst``)
     - 1968125
     - routed, two router iterations, fill and GDS
     - +108 / +26 / +211 (flow extraction)
     - 0
     - -10 (7 clk_d4 endpoints)
     - 0 (global route)
     - 16,070
     - 23,673 um2, 57%
   * - signoff_first (``signoff_first.rst``)
     - 1968125 (database), 3da07ca
     - whole signoff run, SIGNOFF FAIL
     - +25.9 (func, SS, signoff)
     - 0
     - -3.5 (shift, SS)
     - \-
     - 588 shorts (lvs), 352 deck markers
     - 67.8 mW, 0.93% drop
   * - grt_layers A and B (``grt_layers.rst``)
     - flow of 1968125, clock tree database of ``route_pass``
     - global routing only, two layer settings
     - +105 / +16 / +286 and +104 / +14 / +288 (before repair)
     - 0
     - \-
     - 0 and 0
     - \-
     - 1,111,541 and 1,132,580 um of global routes
   * - clean_78d363d (``clean_first.rst``)
     - 78d363d, fresh clone
     - make signoff, stopped in the routing stage (DPL-0033)
     - -127 / -6 / +43 (global route, before repair)
     - -133
     - +10 (clock tree)
     - 0 (global route, 38 extra iterations)
     - \-
     - 103,644 cells synthesized, 23,872 um2, 58%
   * - clean_1eba415 (``clean_second.rst``)
     - 1eba415, fresh clone
     - make signoff, in detailed routing when this row was written (three of up to 64 router iterations done)
     - +80 / -64 / +117 (global route, after repair)
     - -533 (clk_d2)
     - -15.5 (1 clk_d2 endpoint, global route)
     - 0 (global route, 15 extra iterations)
     - 45,650, 8,172 and 6,923 after the first three iterations
     - 103,644 cells synthesized, 23,894 um2, 58% after the tree
   * - clean_97a5b5f (``clean_third.rst``)
     - 97a5b5f, fresh clone (stages to the clock tree kept from clean_1eba415 by their content stamps)
     - make signoff to the end, router stopped after three iterations; SIGNOFF FAIL
     - +3.4 (func, SS, signoff); +69 / +3 / +129 (routed, flow)
     - 0
     - +1.2 (FF, signoff)
     - 0 (global route, 15 extra iterations)
     - 7,015 router faults; deck 290 markers in 9 rules; 305 shorts (lvs)
     - 116,759 cells, 57.9%; 68.3 mW, 0.92% drop
   * - pad_bank (``pad_bank.rst``)
     - bdff223 with padding on the counter bank (not committed)
     - placement; stopped in the clock tree stage
     - +173 / +85 / +278 (placement, unchanged)
     - 0
     - \-
     - \-
     - \-
     - the bank's window unchanged: padding is not read by global placement
   * - bank_blockage (``pad_bank.rst``, second try)
     - bdff223 with a 45% partial blockage over the counter bank during global placement (not committed)
     - placement only
     - +171 / +58 / +270 (placement)
     - 0
     - \-
     - \-
     - \-
     - the bank's window from 50.7% to 23.8% cell area
   * - place_adjust (``place_adjust.rst``)
     - 1984a40 with the routing layer adjustments ahead of global placement (not committed)
     - global route (router stopped in pin access)
     - +60 / +38 / +58 (global route, after repair)
     - 0
     - +10 (flow)
     - 0 (12 extra iterations)
     - \-
     - window over the bank 48.4% against 52.6%
   * - bank_demand (``bank_demand.rst``)
     - databases of clean_97a5b5f; the fix in 12a0627
     - analysis of the bank's nets; module synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - module 2,518.7 um2 (was 2,520.5); full synthesis 104,269 cells
   * - cts_trunks (``cts_trunks.rst``)
     - 139649a (clock script), placed database of clean_1eba415
     - clock tree
     - +144 / +40 / +160
     - 0
     - +10 (flow)
     - \-
     - \-
     - 23,206 um2, 56%; insertion 346 / 350 / 361 ps, skew 130.4 ps; 6,862 hold cells
   * - pass_3565eff (``pass_3565eff.rst``)
     - 3565eff, fresh clone, empty build folder (routed report read again with bd04d18's order)
     - detailed route: two iterations with a signoff subset, then to the stock limit (0 faults, seven iterations)
     - +168 / +40 / +142 (routed, flow); setup met in signoff's slack check
     - 0
     - -1.6 (FF, signoff, one endpoint)
     - 0 (global route, 2 extra iterations)
     - 3,936 router faults after two iterations (20% over the bank); 0 after seven
     - 104,577 cells synthesized; 22,978 um2, 55% after the tree; 5,148 + 183 hold cells
   * - cts_sizing_held (``cts_sizing_held.rst``)
     - 4225436 with an uncommitted clock-script change, scratch clone, 3 threads
     - global route
     - +173 / +4 / +165 (global route)
     - 0
     - +10 (flow)
     - 0
     - \-
     - 22,920 um2 after the tree; skew 80.6 ps at the stage, 87.4 ps at global route (SS, one corner); 5,224 + 126 hold cells
   * - clean_4225436 (``clean_4225436.rst``)
     - 4225436, fresh clone, empty build folder; continued at 5275c75 from its route with the ECO stage
     - signoff (make signoff, all stages to the views)
     - +40.2 (signoff, func SS)
     - 0
     - +5.8 (FF, signoff)
     - 0 (global route)
     - 0 router faults, signoff drc and lvs pass
     - 104,564 cells synthesized; 110,131 placed; 23,009 um2, 55.5% final; skew 113.5 ps at SS (missed)
   * - routing_only (``clean_4225436.rst``)
     - 5275c75 database with the routing row removed from the pending list
     - signoff --only routing
     - \-
     - \-
     - \-
     - \-
     - routing 6 of 6 items pass
     - \-
   * - release_4225436 (``clean_4225436.rst``)
     - the final database of clean_4225436, before the routing row was removed
     - signoff --release
     - +40.2 (func SS)
     - 0
     - +5.8 (FF)
     - \-
     - drc and lvs pass
     - 29 checks pass; routing fails only on the stale pending row
   * - skew_flavours (``skew_flavours.rst``)
     - d44783c, bdfde1e (scratch, on the databases of clean_4225436)
     - skew stage, ECO, finish; sign-off checks slack, lvs, drc, electrical
     - +40.2 (func SS)
     - 0
     - +2.1 (shift SS)
     - \-
     - drc and lvs pass
     - skew 113.5 to 78.0 ps at SS on the route of clean_4225436
   * - clean_d44783c (``clean_d44783c.rst``)
     - d44783c, with bdfde1e from the ECO on
     - signoff (make signoff from an empty build folder)
     - +166 / +15 / +100 at global route; +47.9 (signoff)
     - 0
     - +4.1 (signoff)
     - none
     - drc and lvs pass
     - SIGNOFF PASS, 29 checks; own checks pass but clock_tree (skew 94.1 ps at SS)
   * - cts_flavours (``skew_flavours.rst``, last section)
     - scratch on bdfde1e
     - route and skew stage
     - +169 / +10 / +131 at global route
     - 0
     - \-
     - none
     - 0 router faults
     - skew 70.3 at the tree, 78.9 at global route, 90.1 after the skew stage
   * - place_repeat (``place_repeat.rst``)
     - 4225436, d44783c
     - placement, global route
     - +166 / +15 / +100 and +174 / +17 / +136 at global route
     - 0
     - \-
     - none
     - \-
     - two placements of one netlist, differing in the mirroring step only
   * - levels_scratch (``clock_levels.rst``)
     - scratch on 1cace33, placement of d44783c
     - route, trim and ECO
     - +138 / +13 / +96 at global route
     - 0
     - \-
     - none
     - 0 router faults
     - skew 111.0 to 67.9 ps at global route, 90.3 to 76.7 ps on the route at SS; 81.5 ps at FF
   * - skew_ff_scratch (``clock_forks_ff.rst``)
     - scratch on the working tree of the commit that adds the record, route of levels_scratch
     - skew stage
     - \-
     - \-
     - \-
     - \-
     - \-
     - skew 76.7 ps at SS and 76.0 ps at FF after the four sessions (81.5 ps at FF after the SS trim alone)
   * - forks_scratch (``clock_forks_ff.rst``)
     - scratch on the working tree of the commit that adds the record, placement of d44783c
     - balance
     - +131 / +18 / +153 at global route
     - 0
     - +10
     - none
     - \-
     - latest sink 341.5 ps at global route (346.0 before); balance to 67.9 ps with clk_1g at 340.9 ps
   * - sign_a4f307b (``sign_a4f307b.rst``)
     - a4f307b, fresh clone, empty build folder
     - signoff
     - +62.1 (func, SS; signoff)
     - 0
     - +4.2 (FF)
     - none
     - 0 router faults; signoff DRC: 301 markers of M6.W.3 and M7.W.3 in 89 windows (trunk rule's width)
     - SIGNOFF FAIL (drc, rebuilt); skew 76.3 ps at SS and 62.5 ps at FF, every own check passed
   * - tap_drift (``tap_drift.rst``)
     - analysis of sign_a4f307b's databases, no flow run
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - drift up to +15.5 ps: two clk_d4 trunk legs routed on M5 instead of M7 (+12.5 to +13.6 ps), and the estimate's
       trunk R and C off the extraction (+2 to +12 ps)
   * - checker_markers (``checker_markers.rst``)
     - analysis of sign_a4f307b's route, no flow run
     - \-
     - \-
     - \-
     - \-
     - \-
     - 242 distinct checker markers on five GCell grids, none a rule break
     - every marker of a bare ``drt::check_drc`` lies on a tile's 2.0 um reach
   * - sign_b338a54 (``sign_b338a54.rst``)
     - b338a54, fresh clone, empty build folder; release run at 40060c4
     - signoff, release
     - +61.5 (func, SS; signoff)
     - 0
     - +1.3 (shift, FF)
     - none
     - 0 router faults after 7 iterations; signoff DRC pass
     - SIGNOFF FAIL on rebuilt alone in the run; after make handoff, the release run: SIGNOFF PASS (30 passed); skew
       76.8 ps at SS and 61.0 ps at FF, every own check passed
   * - rounds_base, rounds_final (``place_rounds.rst``)
     - 2830a59 and the change of 4f47d60, from sign_b338a54's pdn database, 4 threads
     - detailed placement
     - +168 / +63 / +253, then +167 / +15 / +251 (ideal clocks)
     - 0
     - \-
     - placer's congestion 1.4175, then 0.999
     - \-
     - global placement 26.1 min, then 5.1 min; 21 routability rounds, then 4
   * - hold_dev (``hold_cells.rst``)
     - working tree of 6f0ee83 on sign_b338a54's placement, 5 threads
     - global route and its hold sessions
     - +155 / +28 / +225 (SS alone)
     - 0
     - +10 at FF, +26 at SS, +10 shift
     - none
     - \-
     - 2,971 hold cells, 218.0 um2, against 5,522 and 563.6 um2
   * - constant_registers (``constant_registers.rst``)
     - analysis of 2830a59's synthesis, and the RTL of eaddf1b
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 94 constant register bits found, 134 flops removed; 104,577 to 103,043 cells; tie cells 1,071 to 158 on
       sign_b338a54's placement
   * - macro_power (``macro_power.rst``)
     - analysis of sign_b338a54's power check
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - macros 51.0 mW, of which 37.39 mW from the example models (35.64 on clock pins) and 13.60 mW added from the
       limits' macro figures
   * - sign_4f47d60 (``sign_4f47d60.rst``)
     - 4f47d60, fresh clone, empty build folder, locked files beside it
     - signoff: FAIL on slack (hold) and rebuilt, 27 passed
     - +28 (clk_d2, route SPEF, SS); func SS setup met in signoff
     - 0
     - -5.9 (func, SS, 42 endpoints); -35.2 (shift, SS, 1,048 endpoints)
     - none
     - 0 router faults; signoff DRC pass
     - 3,142 hold cells; skew 76.9 ps at SS after the skew stage; fails slack (hold) and rebuilt
   * - sign_718bda0 (``sign_718bda0.rst``)
     - 718bda0, fresh clone, empty build folder, locked files beside it
     - signoff: FAIL on electrical (slew) and rebuilt, 27 passed
     - +156 / +43 / +202 (route SPEF, SS); func SS setup +43.3 in signoff
     - 0
     - +12.5 (SS), +3.6 (FF), both modes, in signoff
     - none
     - 0 router faults; signoff DRC pass
     - 4,881 hold cells (407.7 um2); skew 75.9 ps at SS; scan enable slew 343.8 ps at FF against 320
   * - fanout_cap (``fanout_cap.rst``)
     - the commit that lands it, on sign_718bda0's databases
     - hold sessions on the global routes
     - +129 / +4 / +144 (global routes, SS)
     - 0
     - +10 (FF and shift, global routes)
     - none
     - \-
     - fanout capped at 32: 1,396 buffers at placement; worst slew 254 ps at SS on the global routes; 4,979 hold cells
   * - sign_859a57b (``sign_859a57b.rst``)
     - 859a57b, fresh clone, empty build folder, locked files beside it
     - signoff: FAIL on electrical (slew, one pin) and rebuilt, 27 passed
     - +149 / +41 / +103 (route SPEF, SS); func SS setup +40.5 in signoff
     - 0
     - +14.9 (SS), +4.1 (FF), both modes, in signoff
     - none
     - 0 router faults; signoff DRC pass
     - 109,531 placed cells, 15,511 um2; fanout cap held (worst 265.2 ps at SS on nets of 22 loads or more); one hold
       cell's input on the 167 um scan_in[11] net at 333.8 ps at SS against 320
   * - sign_f79a9f5 (``sign_f79a9f5.rst``)
     - f79a9f5, fresh clone, empty build folder, locked files beside it
     - signoff: FAIL on slack (hold, shift, SS) and rebuilt; the rest not read before the machine was replaced
     - +158 / +31 / +210 (route SPEF, SS)
     - 0
     - -1.3 (shift, SS) in signoff
     - none
     - 0 router faults
     - 4,836 hold cells (387.3 um2); skew 76.7 ps at SS and 75.6 at FF after the skew stage; electrical passed
   * - sign_595b196 (``sign_595b196.rst``)
     - 595b196 (the RTL mends of the six port faults), fresh clone, empty build folder, locked files beside it
     - signoff: FAIL on rebuilt only, 28 passed
     - +54 / +9 / +68 (route SPEF, SS); func SS setup +12.8 in signoff
     - 0
     - +11.0 (SS), +6.0 (TT), +4.0 (FF), both modes, in signoff
     - none
     - 0 router faults; signoff DRC pass
     - 112,514 placed cells, 15,820.6 um2; 6,320 hold cells (541.6 um2); skew 76.8 ps at SS and 67.2 at FF
   * - sign_4b52198 (``sign_4b52198.rst``)
     - 4b52198 (the RTL and flow of 595b196, with its views in ``handoff/``), fresh clone, empty build folder, locked
       files beside it
     - signoff: **SIGNOFF PASS**, 29 passed; every project check passed
     - +54 / +9 / +68 (route SPEF, SS); func SS setup +12.8 in signoff
     - 0
     - +11.0 (SS), +6.0 (TT), +4.0 (FF), both modes, in signoff
     - none
     - 0 router faults; signoff DRC pass
     - the layout of sign_595b196 repeated stage for stage (equal logs, netlist and views); 112,514 placed cells,
       15,820.6 um2; skew 76.8 ps at SS and 67.2 at FF
   * - flow_cf6461b (``flow_cf6461b.rst``)
     - 63579dd to the skew stage, cf6461b from the ECO on (the three port-fault mends and the ECO's setup repair),
       fresh clone, 12 threads
     - views
     - +156 / +17 / +64 (route SPEF, SS, after the ECO)
     - 0
     - +4 (FF, func and shift, flow's ECO reports)
     - none
     - 0 router violations
     - 104,267 cells after synthesis; 4,837 hold cells (394.1 um2); skew 76.9 ps at SS and 72.7 at FF after the skew
       stage; one LVT to SLVT swap for setup
   * - sign_13e92be (``sign_13e92be.rst``)
     - 13e92be (the three port-fault mends, the ECO's setup pass, the views of flow_cf6461b in ``handoff/``), fresh
       clone, empty build folder, locked files beside it
     - signoff: **SIGNOFF PASS**, 29 passed; every project check passed
     - func SS setup +17.1 in signoff
     - 0
     - +13.4 (SS), +7.2 (TT), +4.05 (FF), both modes, in signoff
     - none
     - 0 router faults; signoff DRC pass
     - the layout of flow_cf6461b repeated (equal route, ECO and final databases, equal netlist and views); 111,096
       placed cells, 15,745.6 um2; skew 76.9 ps at SS and 72.7 at FF
   * - flow_0d792e5 (``flow_be2eaa2.rst``)
     - 0d792e5 (the first form of the hunt's window rule), fresh clone, 12 threads
     - stopped in detailed route
     - +81 / -16 / +208 (global routes after repair, SS)
     - -18 (clk_d2, same)
     - \-
     - none
     - \-
     - 108,169 cells after synthesis; stopped when a late-start case showed the rule's one-edge gap
   * - flow_be2eaa2 (``flow_be2eaa2.rst``)
     - be2eaa2 (the hunt's window rule, ending flags across the writers, the aligner's maximum at the examine edge),
       fresh clone, 12 threads; preview ``make signoff`` on its build folder
     - views; preview signoff: 29 passed, ``record`` failed against ``sign_13e92be``'s figures; every project check
       passed
     - +26 / +62 / +91 (route SPEF, SS, after the ECO); func SS setup +26.5 in signoff
     - 0
     - +12.8 (SS), +6.8 (TT), +4.06 (FF), both modes, in signoff
     - none
     - 0 router violations; signoff DRC pass
     - 107,240 cells after synthesis, 114,685 placed, 16,212.9 um2; 5,559 hold cells (472.2 um2); skew 76.0 ps at SS
       and 67.7 at FF
