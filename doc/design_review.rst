=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it, and again after the first fixes. Each
row is a fault shown with a failing case, the change that fixed it, and the bench run, model or script that covers it.
Bench runs are started with ``+test=NAME``, and ``make model`` runs the Murphi models.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - An OTUCn row 4 beat and a FlexO beat of one instance arrive in the same cycle, or with drifting phases. A deskew
       entry held one framer's bytes and tags, and one read pointer could not align on two markers, so bytes were lost
       and channel order broke.
     - high
     - Two 64-entry queues in each deskew macro, one a framer, each aligned on its own marker. A two-entry holding
       queue an instance writes simultaneous beats in consecutive cycles.
     - ``+test=dual_tap``
   * - 2
     - Channels A and B share an engine and a backlog drains as A1 B1 A2 B2. A2 read A's context before A1 had written
       it back, so A1's stuffing state and CRC were lost.
     - high
     - A channel's context stays in the pipeline flops while any of its words is there, and a re-entering word takes
       it from the pipeline.
     - ``make model`` (``murphi/engine_context.m``), ``+test=backlog``
   * - 3
     - GCC1 and GCC2 over eight slices give 32 bytes a row, but the network sent at most two words a channel a row, so
       16 bytes a row were lost. Rows were also drained faster than the engines could take them, with no stall.
     - high
     - Up to four words a channel a row. A full feed queue holds the byte order and so stalls the aligned read.
     - ``+test=workload`` (channel 0 is such a channel), ``+test=backlog``
   * - 4
     - With two-word pages all 256 descriptor entries were pages and the free list was linked through them, so a page
       cost four accesses of the single port. Throughput fell to 0.5 words a cycle, 0.25 for one-word frames.
     - high
     - Four-word pages (128), the free list packed four page numbers a word in the other entries, and a free-page
       buffer in flops. The specification gives the port schedule and the frame lengths for which it holds.
     - ``+test=workload`` (``egress_words_per_cycle``), ``+test=backpressure`` (``one_word_frames_per_cycle``),
       ``make model`` (``murphi/queue_pages.m``)
   * - 5
     - One-word frames all started in bank 0, so their writes and the egress reads met on one single-port bank. Two
       engines and the egress could also need three accesses of two banks in one cycle.
     - medium
     - A frame's first bank is the one the egress does not read in that cycle. A two-record input buffer an engine,
       with one write a cycle.
     - ``+test=workload``, ``+test=backpressure``
   * - 6
     - A 32-byte channel row whose closing flag ends in its last byte. The fourth word enters the engine three cycles
       after the first, which the latency budget left out (17.75 clk_d4 cycles against 16).
     - high
     - Pipeline re-budgeted with three serialization cycles, 15.25 cycles in the specification's table. The phase
       check in the budgets gives 15.75 at worst.
     - ``+test=latency`` (``eof_latency_cycles``)
   * - 7
     - Insertion and skew were budgeted without OCV, so a 340 ps sink read 357 ps against 350. The kit has no clock
       MUX2, the 25 fF macro clock pins were added late, and the divider counter is about 240 ps ahead of the leaves.
     - high
     - A nominal window of 285 to 330 ps, an AO22-type root mux, macro clock pins as tree sinks from the start, and
       the counter flops out of the skew group with a written reason and a lockup latch after them in the chain.
     - ``scripts/check_clock_tree.py`` on the routed database, SS with OCV, every sink
   * - 8
     - A frame soft reset alone cleared a feed queue's read pointer while its write pointer kept its value, so stale
       words were read again and short frames sent twice. An ingress reset alone made a deskew queue report a false
       overrun.
     - high
     - A two-clock queue is reset as one unit, both pointers at the same clk_d4 edge, and its writer drops input until
       the reader is out of reset and its sweep has ended.
     - ``+test=reset_ingress``, ``+test=reset_align``, ``+test=reset_frame``
   * - 9
     - Before the first div_sync clk_d4 can be up to 3 ns off the neighbour's clock, so management transfers in that
       time, or during a phase move, are corrupted.
     - high
     - A phase-set flag, cleared by ``rst_n``, holds ``mgmt_in_ready`` and ``mgmt_out_valid`` low until the div_sync
       has taken effect and during every phase move. A div_sync is required after every ``rst_n``.
     - ``+test=divsync``
   * - 10
     - Gated flops saw no clock edge during reset, so their synchronous reset never acted. The divider counter had no
       reset, so ``mgmt_out_valid`` stayed unknown in a four-state simulation.
     - medium
     - The domain reset is ORed into every clock gate enable. The counter is loaded at a fixed edge after ``rst_n``
       falls.
     - ``scripts/four_state.py``
   * - 11
     - 32 single-slice channels give 2-byte words, and an engine spends a cycle on a word whatever its byte count, so
       two engines deliver a quarter of the egress byte rate and more engines barely help.
     - medium
     - The feed queue merges a new word into the newest queued word of its channel when the bytes fit. The
       specification states the narrow-channel rate.
     - ``+test=backlog`` (``narrow_words_per_cycle``, ``narrow_bytes_per_word``)
   * - 12
     - ``rst_n`` or a div_sync moves clk_d4 while ``mgmt_in_valid`` or ``mgmt_out_valid`` is high, so the neighbour
       samples a transfer on a shortened or moved edge.
     - high
     - Ready and valid go low at the old phase and stay low across at least one neighbour edge. Only then, after a
       fixed clk_1g delay, is the counter loaded or paused, and the port is enabled again after the new phase holds.
     - ``+test=divsync``, ``+test=reset_rst``
   * - 13
     - Both taps burst on one instance in every cycle. The holding queue receives two beats a cycle and writes one, so
       its two entries overflow and beats are lost.
     - high
     - A tap rate rule of at least 4 clk_1g cycles between beats of one framer on one instance, derived from the frame
       formats (about 290 cycles for OTUCn). Under it two entries suffice. A violation is an overrun.
     - ``+test=dual_tap`` (both taps at the limit, drifting phases)
   * - 14
     - A closing word that gives two output words takes 16.25 clk_d4 cycles against 16.
     - medium
     - None needed for the closing word itself, because records never pack bytes of two input words, and the end rides on the
       last data word. An earlier word of the same row with two records costs one cycle, which is budgeted.
     - ``+test=latency``
   * - 15
     - A word merged into the last queued word of its channel while the reader takes that word at the same edge loses
       the merged bytes.
     - high
     - Merge only into a word that has at least one word ahead of it as the writer sees the queue, so it can't be read
       at that edge.
     - ``+test=backlog``
   * - 16
     - A frame soft reset cleared the response path and the egress flops, so configuration responses were lost and
       frames already started on the egress never ended.
     - high
     - The response path and the egress output flops reset only with ``rst_n``. An offered word stays until taken, and
       every frame started on the egress is ended by a word with status 6.
     - ``+test=reset_frame``
   * - 17
     - An instance leads the others of its framer by ten beats, the egress is held, and the instance loses one beat
       in an overrun. The wrong frames could be ended and the instances could stay misaligned.
     - medium
     - None needed. The overrun flushes every deskew queue of the framer and ends only the frames open at the gap,
       each at its last delivered byte with status 4, and the framer realigns on the next marker, because the lead
       stays under the 16-beat limit of the tap rate rule.
     - ``+test=overrun_realign``

Closure plan
------------

The plan for closing the clock trees and the route was reviewed in the same way, against the requirements and the
figures of the first full pass (``clean_97a5b5f``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - The tree budget summed to 280 to 340 ps, not 285 to 330: a 230 to 280 ps tree behind a 50 ps root, plus 5 to
       10 ps for the divider gate. With 5% OCV that is 340 x 1.05 - 280 x 0.95 = 91 ps of skew, and 357 ps on
       clk_1g.
     - high
     - One head cell a clock at the root, and a stage budget of trunk, tap and local tree derived in the budgets
       document (section Clock tree), summed late and early. Neither the flow's report nor the clock-tree check
       credits the shared path.
     - Run ``cts_trunks``: insertion inside its limits on every clock at the clock-tree stage; skew 130 ps, still
       over 80 (open).
   * - 19
     - Matched trunks fix only distance, about 110 of the 256 ps spread. An ICGx1 driving 46 flops takes about
       180 ps, one driving 8 flops about 60 ps and an ungated leaf buffer about 30 ps, so sinks under one tap
       differ by about 150 ps.
     - high
     - The same cell sequence below every tap: a driver level, one gate a branch (tied high where the branch is
       ungated, copied onto each tap that its sinks reach) and one leaf buffer level of at most 12 sinks. No gate
       drives flops straight.
     - Run ``cts_trunks``, per-tap report ``5_cts_tree_taps.rpt``: gate clock pins at 247 to 298 ps, 20 to 44 ps
       from a gate to its latest sink. The spread left under the taps is the open part of row 18.
   * - 20
     - A counter-bank fix that registers the base or the sum without a bypass counts one for two one-word frames of
       one channel in consecutive cycles. Per-counter adders for all 192 counters cost about 1,000 um2 of a die that
       can't grow, and moving the counts into RAM breaks the macro list.
     - high
     - The ABORTS, LENGTH and BUFFER counters add their own merged increment; GOOD, FCS_ERRORS and LOST keep the shared
       egress adder. Update capacity, merging of same-counter sources, saturation, the register map and the outcome
       of a read during a count stay as they were, and the module's area is unchanged.
     - ``+test=count_bursts``, ``+test=count_engines``, ``+test=count_edges``; a Yosys proof of the old and new
       module; run record "Routing demand over the counter bank". Both engines dropping frames of one channel in
       one cycle happens only across an engine move, which no run reaches (proof only).
   * - 21
     - The register comparison (2,433 registers without a partner) was planned after the physical work. Had
       synthesis lost queue state, the trunks, hold repair and a route of 25 to 35 minutes an iteration would all
       be redone.
     - high
     - The comparison was traced first: synthesis merged two equal flops and replaced a constant-input flop, which
       left the comparison without partners. Synthesis keeps both now, and the netlist was settled before the
       physical pass.
     - signoff's rtl check on a database of the new netlist: 16,131 of 16,132 registers and every macro input
       proved, one undecided, no difference over 64 runs of 20,000 cycles.
   * - 22
     - A clearing write executed at the clk_d4 edge that takes an eof word left the counter at 1, where the
       interface seemed to promise 0; the interface did not say on which edge a count lands.
     - low
     - The interface now states the counting edge (the edge after the take, since every event is registered at the
       bank) and the outcome of a read or a clear at each edge.
     - ``+test=count_edges`` (first failed at cycle 3635 against the unclear text; passes against the stated one)

At commit d561896 all twelve bench runs pass under ``signoff run signoff/mcp.toml --only bench``. ``make model`` was
run once, before the engine and queue-manager RTL settled: both models passed and each of the eleven deliberate-bug
variants failed on the property it breaks. The queue-pages model checks a variant of the design's hold rule, as the
model-checking notes say. The scripts of rows 7 and 10 run in ``make checks``. On the first routed database (run ``signoff_first``) the
four-state runs of the RTL and of the final netlist pass, and the clock-tree script fails: insertion reaches 536 ps
with OCV and skew 291 ps, so row 7's finding is still open. At commit 12a0627 the twelve bench runs and the four
extra runs of rows 17, 20 and 22 pass (run ``cov_bank``, ``signoff run --only lock,design,bench,coverage``).

Run ``clean_4225436`` (``make signoff`` from an empty build folder, commit 4225436 with the ECO stage of dd2b86f) is
the latest result for every row. Its signoff run passes the bench check (sixteen runs, the twelve of the design and the
four extra runs of rows 17, 20 and 22), gatesim on the final netlist, equivalence, the register comparison, and
timing in both modes at SS, TT and FF. Rows 18 and 19 stay open there: the clock-tree script reads the skew over the
three clocks above 80 ps on the routed database, and a third approach (run ``cts_sizing_held``) reached 87.4 ps at
global route.

Run ``clean_d44783c`` (``make signoff`` from an empty build folder, with the skew stage on the routed database and the
ECO's shift-mode session) printed SIGNOFF PASS, and every project script passed except the clock-tree check. Rows 18
and 19 stay open there: the skew stage (slower flavours of the same layout on the early branches) reached 78.0 ps at
SS on the route of ``clean_4225436`` (run ``skew_flavours``) but 94.1 ps on its own route, where the counter bank's
clk_d4 taps ended 15 ps later; a balance at the clock-tree stage read 70.3 ps there and 90.1 ps after routing
(``skew_flavours.rst``, last section). The next step is the structure under the counter bank's taps.

Second revision of the clock distribution
-----------------------------------------

The revision for the routed skew (levelled taps, a wider rule for the trunk on M6 and M7, the balance on the global
routes, a repeatable placement) was reviewed in the same way, against the requirements and the clock stages of three
routes.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 23
     - Targets set at the clock-tree stage leave 10 to 16 ps for the drift to the route, but the sinks already moved
       13 to 20 ps from the clock-tree estimate to the global route, where a routing rule changes nothing. The drift
       was also counted as the router's alone.
     - high
     - The balance runs on the global routes' parasitics (at most 68 ps, clk_1g at most 342 ps, divided clocks at most
       360 ps) and again on the route as a trim. Insertion and skew are reported by clock and by tap at the clock
       tree, the global route and the route, so the drift of each stage is known.
     - Run ``levels_scratch``: 111.0 to 67.9 ps at global route; ``scripts/clock_drift.py`` on the stages of that run
       (``runs/clock_levels.rst``).
   * - 24
     - A leg buffer in front of every tap buffer keeps as many inputs on the fork and adds a stage of 15 to 26 ps to
       the heavy tap, 40 to 55 ps behind a light one, and puts clk_1g at 356 to 368 ps.
     - high
     - Parallel tap buffers at the tap buffer's depth, each on a leg buffer of its own beside the depth-2 leg buffer,
       so every path keeps ten cells; the stage table is redone for the heaviest tap.
     - Stage table in the budgets document (section Levelled taps and the trunk rule): ten cells on the latest path
       of each clock; clk_1g's latest sink at 340.9 ps by the clock-tree estimate and 308.6 ps on the global routes.
   * - 25
     - The fallback, divider gates copied at each tap, adds an ICG stage of about 34 ps to the divided clocks only,
       about 120 ps of skew, or about 384 ps on clk_1g with a matching gate.
     - high
     - The three gates of a tap take the tap buffer's place and the root gates go, so no stage is added; its stage
       table is reviewed before it is built.
     - Not built; no stage table yet (open).
   * - 26
     - Six tap drivers a tap buffer was the setting of the day, and a check at the tap-driver inputs sits above most
       of the spread (23 ps at the tap buffers, 35 ps at the gate clock pins, 67 ps at the sinks).
     - medium
     - The levelling is judged at the gate clock pins of every tap, and the counter bank's taps get at most four
       drivers a tap buffer and five gates a driver.
     - Per-tap and per-gate report of the clock-tree stage and the global route (``5_cts_tree_taps.rpt``,
       ``6_balance_before_taps.rpt`` of run ``levels_scratch``).
   * - 27
     - The built tree was reviewed from the requirements, the specification and its figures alone, by a review
       session that had no part in building it. Its main case: the twin legs of a quadrant share its depth-1 leg, so
       that fork carries up to 13 inputs against two on a light one; the stage behind it takes 46.3 ps against 28 to
       33 ps, and that quadrant holds the latest sink, 19 ps after the others. After the balance the skew (67.9 ps)
       and clk_1g (341.9 ps) each sit 0.1 ps inside their targets, so the route may take the skew to 78 to 84 ps.
       Medium: hold after the balance is judged at SS only, and the 1 ns crossings see up to about 68 ps of skew
       against the 20 ps of local skew in the crossing budget.
     - high
     - A stronger buffer on the heavy depth-1 leg was worse at global route (354.9 ps). The twin legs now hang on
       twin forks beside the depth-1 leg buffer, at most four each, so no depth-1 fork carries more than four inputs.
       The skew stage also trims at FF, bounded by the SS windows. The ECO repairs hold at both corners on the routed
       database after the trim. The crossing budget's 20 ps of local skew is not reworked here (open).
     - Run ``forks_scratch`` (``runs/clock_forks_ff.rst``): latest sink 341.5 ps at global route (346.0), balance
       margins on clk_1g 1.1 ps (0.1). Run ``skew_ff_scratch``: 76.7 ps at SS and 76.0 ps at FF on the route of
       ``levels_scratch``. The routed result with both is the signing run's.

Run ``sign_13e92be`` (``make signoff`` at 13e92be from a fresh clone with an empty build folder: the RTL mends of
nine port faults, laid out by release 1.2's flow with the ECO's setup pass) is the latest result for rows 18, 19, 23,
24, 26 and 27: skew 76.9 ps at SS and 72.7 ps at FF by ``scripts/check_clock_tree.py`` with signoff's parasitics,
clk_1g's latest sink 347.2 ps, signoff's DRC passes and signoff printed SIGNOFF PASS (``runs/sign_13e92be.rst``), so
rows 18 and 19 are met on that route too. Its balance on the global routes ended at 98.6 ps, because the root clock
drove a scan lockup latch placed 37 um away (``runs/flow_cf6461b.rst``), and the skew stage brought the route to the
figures above. Its clock drift report reads all 64 taps more than 8 ps earlier on the route than on the global
routes' estimate, up to 39.0 ps, so row 23 stays missed; rows 25 and 27 stay as below.

Run ``sign_4b52198`` (``make signoff`` at 4b52198 from a fresh clone with an empty build folder: the RTL mends of
the six port faults, laid out by release 1.2's flow) was the latest result before it for rows 18, 19, 23, 24, 26
and 27: skew 76.8 ps at SS and 67.2 ps at FF by ``scripts/check_clock_tree.py`` with signoff's parasitics, clk_1g's latest sink
346.4 ps, signoff's DRC passes and signoff printed SIGNOFF PASS (``runs/sign_4b52198.rst``), so rows 18 and 19 are met
on that route too. Its clock drift report reads all 59 taps more than 8 ps earlier on the route than on the global
routes' estimate, up to 38.9 ps, so row 23 stays missed; rows 25 and 27 stay as below.

Run ``sign_b338a54`` (``make signoff`` at b338a54 from an empty build folder, with the trunk rule at the layers' own
width) was the latest result before it for rows 18, 19, 23, 24, 26 and 27: skew 76.8 ps at SS and 61.0 ps at FF by
``scripts/check_clock_tree.py`` with signoff's parasitics, clk_1g's latest sink 337.9 ps, and signoff's DRC passes, so
rows 18 and 19 are met; the release run on its database printed SIGNOFF PASS (``runs/sign_b338a54.rst``). Row 23's aim of 8 ps of drift from the global route to the route
is missed on every tap: the estimate takes the layer table's capacitance on the rule's wires, so all 64 taps came 10 to
29 ps earlier on the route (``runs/tap_drift.rst``), and the balance on the global routes ended at 80.3 ps against its
68 ps target there; the trim on the route met the limit. Row 25 stays open (the fallback was not needed and was not
built), and so does the crossing budget's local skew of row 27.

Run ``sign_a4f307b`` (``make signoff`` at a4f307b from an empty build folder, with the twin forks and the FF pass of
the skew stage) is the latest result for rows 18, 19, 23, 24, 26 and 27: skew 76.3 ps at SS and 62.5 ps at FF by
``scripts/check_clock_tree.py`` with signoff's parasitics, clk_1g's latest sink 347.6 ps, so rows 18 and 19 are met on
that route. Its signoff failed DRC on the trunk rule's width (twice the minimum width is not legal on M6 and M7); the
rule now has twice the spacing alone, which is not yet routed (``runs/sign_a4f307b.rst``). Row 25 stays open (the
fallback was not needed on that route and was not built).

Run ``levels_scratch`` (the flow of commit 1cace33 on the placement of d44783c, through the route, the trim and the
ECO) was the result for rows 23 to 27 before it. Rows 23, 24 and 26 have their reports and stage tables there. The skew
after the trim is 76.7 ps at SS and 81.5 ps at FF, so rows 18 and 19 stay open, and with them row 27. Row 25 stays
open until a stage table of the fallback exists.
