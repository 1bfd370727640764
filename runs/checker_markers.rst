Router against its checker: tile-edge markers
=============================================

The detailed router ends at 0 faults, but a bare ``drt::check_drc`` on the saved route finds markers, and their count
follows the GCell grid that the checker is given. On the route of ``clean_4225436`` the west strip (x under 45.585
um) gave 56 markers with the 2.428 um grid that signoff sets and 142 with the router's own 0.57 um grid. We traced
them on the route of ``sign_a4f307b`` (the same flow, a later commit), which gives 47 and 98 in the same strip. All of
them are made by the checker's tiling, and none is a fault of the layout.

The checker cuts the box into tiles of seven GCells and runs a tile when the tile grown by 0.5 um touches the box.
A tile reads every shape that touches the tile grown by 2.0 um. Wires, patches and pin rectangles are read one by
one, but a via is read whole when any of its layers touches. Along that line a tile therefore holds via pads,
patches and single pin rectangles without the wire or pin under them, and it keeps its markers wherever they fall
inside the box, also outside the tile. These figures are inferred from runs of the checker on moved windows and
grids; the checker's source was not read.

.. list-table::
   :header-rows: 1

   * - marker (242 distinct on five grids)
     - what the tile sees
     - in the layout
   * - end-of-line keep-out and spacing, metal spacing (201)
     - two pads of one net, 2 to 32 nm apart
     - one shape, the gap filled by the wire or the pin
   * - end-of-line keep-out, metal spacing (12)
     - a short edge taken as a line end
     - an edge of a longer shape (37 nm and more)
   * - minimum width (11, M3)
     - a router patch alone, down to 18 x 11 nm
     - the end of a wire at least 18 nm wide
   * - corner spacing (18)
     - the corner of a pad without its wire
     - two nets side by side at the minimum spacing

.. code-block:: text

   west strip, GCell grid (um)   0.57   1.0   2.428   2.43   3.0
   markers                         98    86      47     11    15

No marker is found by two grids, every marker lies within 32 nm of a line 2.0 um from a tile edge, and each was
checked inside a tile by another grid without a marker. Around one M4 marker (net ``_011295_`` at 15.31, 53.00 um)
the marker is found when the window starts at y 51.487 um and lost from 51.489 um, where the tile below stops being
run. Each marker's place was rebuilt at 1 nm from a DEF of the route and the cells' pins, once as the layout and once
as the tile reads it, and all 242 exist only in the tile's view. The kit's DRC deck on 4 um clips of the final GDS
around ten of the markers (M1 to M4) finds no metal or via rule within 0.1 um of any of them. The technology's
end-of-line keep-out has no counterpart in the deck on M2 and M3, but it is not the cause, because the rule holds at
every one of these places. Signoff's routing check leaves these markers out, and its own two tilings of the same
route (2.428 and 3.042 um, read from its saved reports) share none.

Not checked
-----------

* The route of ``clean_4225436`` is no longer on the machine, so its 56 and 142 markers were not looked at one by one.
* The checker was run only on the west strip and small windows; for the rest of the die signoff's saved tile reports
  were read, and their five M6 markers were classed by their distance to the 2.0 um lines only.
* The shape replay shows that each marker's situation exists only in the tile's view; it does not evaluate every
  rule on the layout. That part rests on the checker finding nothing at these places from inside a tile.
* The deck ran on ten clips, none on M5. Why the router's own last check sees none of the markers was not looked at.
* The analysis scripts (checker runs on windows, the shape replay, the clips) were scratch work and are not in the
  repository.
