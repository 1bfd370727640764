Placement repeat between clean_4225436 and clean_d44783c
========================================================

Runs ``clean_4225436`` and ``clean_d44783c`` placed one netlist at 12 threads, and their placed databases differed in
two cells (one orientation, one flop moved by a site). The routes that followed differed by 16 ps at the latest
clock sink. A later clean run at a0fdd4c repeated ``clean_d44783c`` exactly. This record finds where the two
placements part and why.

What was run
------------

One synthesis at a0fdd4c (the RTL is frozen, and synthesis reads no file that changed after 4225436): 104,577 cells.
From that netlist, on one machine:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - run
     - placement (HPWL after ``optimize_mirroring``, um)
     - hold cells at the clock tree and global route
     - global-route setup WNS at SS (ps)
   * - placement and clock tree at 4225436, global route at 4225436
     - 661,392.4
     - 5,148 and 179
     - +166 / +15 / +100
   * - placement and clock tree at d44783c, global route at d44783c
     - 661,392.1
     - 5,148 and 183
     - +174 / +17 / +136
   * - d44783c with 200 comment lines added to ``flow/lib/backend.tcl``, 6 threads
     - 661,392.1
     - \-
     - \-
   * - record of ``clean_4225436`` (another machine)
     - not recorded
     - 5,148 and 183
     - +174 / +17 / +136
   * - record of ``clean_d44783c`` (another machine)
     - not recorded
     - 5,148 and 179
     - +166 / +15 / +100

The floorplan and power-grid databases of the first two runs are byte-equal, and their placement logs are equal line
for line up to the last line of ``optimize_mirroring``. Legalization gives 667,840.0 um in both, and both mirror
32,265 cells; the result then differs by 0.3 um. At 6, 8 and 12 threads the log is the same, so the thread count
plays no part.

The two placements are the same two that the earlier runs made, but here each commit gave the other one: 4225436 gave
the route figures of ``clean_d44783c`` and d44783c those of ``clean_4225436``. So neither the commit nor the machine
alone decides which placement comes out.

``optimize_mirroring`` alone
----------------------------

A database was saved right after ``detailed_placement`` (d44783c's script with one ``save_stage`` added), and
``optimize_mirroring`` was run on it in fresh sessions that sourced ``flow/lib/backend.tcl`` of 4225436, of d44783c,
none at all, d44783c's with 200 comment lines, and d44783c's with 300 MB of Tcl data allocated before and after the
database was read. All six wrote the same placement (661,392.4 um, equal instance lists). Run a second time on the
final placed database, the step changed no cell in either session.

Cause
-----

The step's result depends on the state of the session in which it runs, not only on the database: in the placement
session, which had run global placement, repair and legalization, the two commits' sessions gave different results,
and in fresh sessions every variant gave the same one. The two commits differ at placement only in
``flow/lib/backend.tcl``, the back-end procs, which ``flow/mcp/setup.tcl`` read in every stage although the stages up to
placement call none of them and their content stamps leave the file out. The order in which the step visits cells is
then likely to follow memory addresses, which depend on everything that the session allocated before. This is
reasoning from the tests above; the tool's source was not read.

Fix
---

* ``flow/mcp/setup.tcl`` reads the back-end procs no longer; ``flow/mcp/backend_setup.tcl`` reads them for the stages
  from the clock tree on. An edit of the back-end procs can no longer change the placement.
* Placement is now two stages (commit 4e7e2f5): global placement with the scan chains and port buffers ends at
  ``4_global.odb``, and repair, legalization and mirroring run in a session of their own that starts from that
  database.

The README claimed that the flow does not repeat a route at a fixed thread count. That was wrong: on one machine each
commit repeated its placement at every thread count and clone path tried, and the difference between the two runs
came from the state of the session in which the mirroring step ran, which the back-end procs read into it changed.

Environment
-----------

The same commit gave the same placement in two clones whose paths differ in length (d44783c in
``/work/pd44783c`` at 12 threads and in a clone with a 45-character folder name at 4 threads: 661,392.1 um both), and
with 200 comment lines added to the back-end procs. The split stage of commit 4e7e2f5 was run twice from one
``4_global.odb``, in build folders of different path length, at 4 and at 2 threads, the second with a 20 kB variable
added to its environment: the two ``4_place.odb`` files are byte-equal (HPWL after mirroring 661,392.1 um).

Not checked
-----------

Which input of the earlier machines gave each commit the other placement there: those machines and their build
folders are gone. A clean run of the split flow on a second machine has not been made.
