Tap drift from the balance to the route (analysis of sign_a4f307b)
==================================================================

From the balance (global-route parasitics) to the detailed route the latest sink moved from 341.5 to 354.0 ps,
with 7 of 64 taps over the 8 ps aim, all of them on clk_d4:

.. code-block:: text

   DRIFT 6_balance -> 6_skew_before: largest +15.5 ps at clock_trunk_a_1110_out, 7 of 64 taps over 8 ps

We read both databases again in one-corner SS sessions and compared every clock net pin. No clock cell moved or
changed master, so the drift is all in the parasitics. On five of the seven taps it sits on the trunk between the
depth-0 leg and the tap buffer (12 to 15 ps), and almost none of it below the tap.

Two legs left M6 and M7 in the detailed route. ``clock_trunk_a_11_leg_out`` (taps 1100 to 1111) and
``clock_trunk_a_10_leg_twinfork1_out`` (twins 1000_twin1, 1001_twin1 and 1001_twin2) were globally routed on M7 and
were routed on M5 at the default width (61.1 and 58.7 um). Their resistance to the far load went from about 610 to
about 1,430 ohm, the slew at the next leg buffers from 27 to 48 ps and from 32 to 55 ps, and they cost 9 to 14 ps at
the taps behind them. 29 of the 326 trunk nets have more than 10 um on M4 or M5 in the route. Both legs run in bundles of three or
four parallel trunk nets in adjacent gcells, since the twin forks stand at the depth-1 leg buffer's place. Why the
router took M5 is not known: the M7 tracks beside the guide carry no supply strap and had room for the rule's wire.

The estimate does not match the extraction on the trunk either. The rule was twice the layers' width, and the
estimate halved the trunk's resistance for it (5.6 and 6.1 ohm/um on M6 and M7), while the extraction gives 11.9 and
12.5 ohm/um at any width. The estimate's capacitance is the layer table (0.176 and 0.147 fF/um), against 0.115 and
0.120 fF/um extracted at twice the spacing. The two errors nearly cancel on short legs but not on long single wires,
so the trunk nets that stayed on their layers add +1 to +12 ps to clk_d4's taps, whose twin forks and twin legs are
the longest wires (up to 137 um), and -3 to +7 ps to those of clk_1g and clk_d2. With their gate and leaf nets
extracting faster than estimated, the clk_1g and clk_d2 taps end at -7.1 to +2.2 ps.

.. list-table::
   :header-rows: 1

   * - tap
     - balance, ps
     - nets off M6 and M7
     - other trunk nets
     - gate and leaf nets
     - route, ps
   * - ``a_1110``
     - 338.5
     - +13.4
     - +6.3
     - -4.2
     - 354.0
   * - ``a_1111``
     - 335.5
     - +13.3
     - +4.9
     - -3.8
     - 349.9
   * - ``a_1000_twin1``
     - 336.3
     - +12.5
     - +6.1
     - -4.6
     - 350.3
   * - ``a_1100``
     - 337.0
     - +13.6
     - +3.8
     - -5.2
     - 349.2
   * - ``a_0010_twin5``
     - 333.0
     - +0.0
     - +11.9
     - -0.7
     - 344.2
   * - ``a_0010_twin2``
     - 331.1
     - +1.1
     - +7.3
     - +0.8
     - 340.3
   * - ``a_1001_twin2``
     - 341.5
     - +12.9
     - +2.0
     - -5.9
     - 350.5
   * - ``a_1110_twin1`` (its twin fork stayed on M7)
     - 338.7
     - +0.0
     - +6.6
     - -3.6
     - 341.7

The steps take the routed parasitics into the global-route SPEF of the balanced database, nets off M6 and M7 first,
then the other trunk nets, then the gate and leaf nets.

Both causes need a fix. By the same substitution, an estimate with the routed trunk RC alone leaves 6 taps over the
aim (-9.8 to +14.2 ps), trunk nets kept on their layers alone leave 4 (-11.9 to +11.2 ps), and both leave 3
(-10.4 to +5.8 ps), all on the early side where gate and leaf nets extract faster than estimated. The trunk must stay
on M6 and M7 (the rule at the layers' width of 18881b3 may do it, or twin forks placed apart, with a routed check of
trunk length off M6 and M7). For the balance, ``6_grt.spef`` should be written with M6 and M7 at 0.112 and
0.121 fF/um (the same wires extracted at 32 nm), and at the layers' width the estimate's resistance already matches.

Not checked: the 32 nm rule has not been routed, the remedies are substitutions and not runs, the router's reason
for M5 was not found, the fitted factors come from this route, and FF, early arrivals and signoff's parasitics were
not looked at.

The analysis read the build folder of ``sign_a4f307b`` (``6_balance.odb``, ``6_grt.spef``, ``6_route.odb``,
``6_route.spef``) in one-corner SS sessions at two threads; its scratch scripts (arrivals on every clock pin, SPEF
substitution, lengths by layer) are not in the repository. Its reading of the skew stage's input equals
``6_skew_before_taps.rpt`` exactly. The run at the next commit routes the rule at the layers' width, so its
record gives the drift again.
