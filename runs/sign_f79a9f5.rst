Signing run at f79a9f5: slew met, one scan input missed hold after the skew stage
================================================================================

Run ``sign_f79a9f5`` is ``make signoff SIGNOFF_RECORD=--record`` at commit f79a9f5, in a fresh clone with an empty
build folder and the locked files beside it, at 12 threads, started at 06:48. It is the first run with release 1.1's
core (166.32 x 249.48 um, starting at 52.2%) and with every net held to 120 um at the placement and global-route
repairs. The machine that held its build folder was replaced before the run was recorded, so this record keeps only
the figures read from its logs while it ran, up to signoff's first items (09:21). The end of the signoff run and the
project's checks were not read, and no report is quoted here.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - 71 long wires and the fanout cap: 1,419 buffers in 600 nets
   * - global route and setup repair
     - no overflow; 74 more long wires, 1,333 buffers; setup at SS +137 / -0 (one endpoint) / +255 ps
   * - hold sessions
     - 4,836 hold cells (387.3 um2)
   * - balance
     - 107.7 ps over the three clocks on the global routes: the latest sink (390.7 ps) sits behind
       ``u_queue_manager.g_channel[3].u_tail_gate``, an ICGx4 with 20 fF on its output (61 ps slew), whose far leaf
       buffer took 57 ps
   * - detailed route
     - 0 faults; setup at SS +158 / +31 / +210 ps; no slew violator in the route's timing report
   * - skew stage
     - 98.6 to 76.7 ps at SS, 75.6 ps at FF; clk_1g's trunk c swapped (spine SL to R, leg SL to L, 3,366 sinks)
   * - ECO, shift pass
     - one endpoint at -17 ps, one RVT swap, -5 ps left

Signoff
-------

Electrical passed: the 120 um limit removed the slew miss of ``sign_859a57b``. ``rebuilt`` passed the LEF, since
release 1.1's outline is back, and failed the two Liberty views, as in every run with a new layout. Slack failed on
one endpoint, hold in shift mode at SS by -1.3 ps: ``scan_in[2]`` through its input buffer (BUFx2, swapped to RVT by
the ECO) to the scan input of ``u_deskew.g_write[2].u_write.accumulated[3]_reg``, the first flop of chain 2, with no
hold cell.

Cause and fix
-------------

The hold sessions on the global routes hold every endpoint that a port reaches to 30 ps (10 ps margin and 20 ps for
the route's drift). The skew stage then slowed clk_1g's trunk c to close 98.6 ps of skew, which delays the capture
clock of the chains' first flops, while the scan inputs' launch counts from the mean arrival of the trees. The path
fell from at least 30 ps on the global routes to -17 ps at SS before the ECO, a drift of 47 ps or more, which the RVT
swap of the one cell on the path could not make up. Commit bc2f271 holds the sixteen scan_in paths 70 ps over the
margin on the global routes (other port paths keep 20 ps), which costs a few hold cells on sixteen paths.
