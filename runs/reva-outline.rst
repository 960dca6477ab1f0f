Revision A: the outline of 3.88 mm2 (A1 to A3) and the smallest outline that routes (A4 to A9)
==============================================================================================

The specification's outline is a die of at most 3.88 mm2 at 55% starting
utilization. The signed-off layout L6 had a die of 4,220 by 1,219 um (5.14 mm2)
at 26.6%. Three floorplans at the outline (A1 to A3) all failed global routing by
far. From A3's evidence we then sized the floorplan for routing instead (A4 to
A9), which gives a die of 4.2 mm2, 18% smaller than L6. Every run used the same
synthesized netlist, eight threads, and was judged at placement and global route
first. Overflow is the global router's count of tracks over capacity after its
first full route and after the second full route that follows repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Die (um, mm2)
     - Placed utilization
     - Overflow (first, after repair)
     - Wire length
     - Outcome
   * - A1
     - ``7c2909d``
     - 3,669.0 x 1,044.5, 3.83
     - 59.1%
     - 66,769 (first route 155,689 before its iterations)
     - 6.56 m
     - Stopped in global route
   * - A2
     - ``99ec040``
     - 3,669.0 x 1,055.4, 3.87
     - 58.7%
     - 112,919
     - 7.44 m
     - Stopped in global route
   * - A3
     - ``112baca``
     - 3,669.0 x 1,055.4, 3.87
     - 60.3%
     - 16,715
     - 5.83 m
     - Global route failed (GRT-0116)
   * - A4
     - ``2dbb30a``
     - 3,789.0 x 1,093.4, 4.14
     - 49.1%
     - 147, 49
     - 5.09 m
     - Global route, judged there
   * - A5
     - ``3158233``
     - 3,789.0 x 1,093.4, 4.14
     - 49.1%
     - 34, 31
     - 5.20 m
     - Routed, 0 router violations, setup +0.918, hold +0.123
   * - A6
     - ``b06fb5b``
     - 3,789.0 x 1,093.4, 4.14
     - 49.1%
     - 20, 41
     - 4.92 m
     - Global route, judged there
   * - A7
     - ``53668fa``
     - 3,789.0 x 1,112.5, 4.22
     - 46.2%
     - 5, 8
     - 4.88 m
     - Routed, 0 router violations, setup +0.636, hold +0.106
   * - A8
     - ``8910471``
     - 3,789.0 x 1,112.5, 4.22
     - 46.2%
     - 2, 4
     - 
     - Routed, 0 router violations, setup +0.605, hold +0.112
   * - A9
     - ``22edd95``
     - 3,789.0 x 1,112.5, 4.22
     - 46.2%
     - 7, 7
     - 
     - Routed, not adopted

Placed utilization is the floorplan check's measure: cell area of the placed design
before the clock tree, without taps, over the core less macros and hard blockages.
Setup and hold are the flow's own figures after routing, at ss and at the worse of
ss and ff. The layout pictures of A1 to A3 are their congestion maps, which draw
the cell density of the placement in 20 um bins, the macros and every gcell edge
over capacity. The flow's own picture of an unrouted stage draws no cells, so none
was kept.

A1: the planned floorplan
-------------------------

A1 is the floorplan of the plan as reviewed: 40 um north channels, the south row
in three pairs with four lane zones of 180.5 um, a 70 um corridor, a 5 um halo and
a 99 um centre strip, at 55.0% by the plan's measure after synthesis. The cells
took 64.8% of the rows, and the write-driver and output-register regions still
reached across the whole input strip, the whole south strip and 120 um of each
lane zone. The placer keeps every other cell out of a region, so about 0.24 mm2
of rows held only 1,600 registers.

Placement pulled the weight tables of all four lanes (about 500 registers a lane)
to the middle of the die, between 1,600 and 2,500 um, because synthesis shares the
decoders that load them. The worst placed path (-2.896 ns) runs through lane 1's
merge on a 0.056 pF net driven by an ``o21ai_0``. After the clock tree the worst
setup slack was -3.175 ns, and hold repair found no room (``rows are full``).
Global routing was stopped after its iterations::

    [INFO GRT-9038] Overflow: 66769 tracks on 55687 gcell edges, 42882 edges short of tracks.
    [INFO GRT-9011] Tightest area (193.2, 469.2) (220.8, 496.8) um: 507% of what detailed routing can fill; 32.7% of the die is above 100%.

.. image:: sbr_reva_congestion_a1.png

A2: lane regions
----------------

A2 holds each lane in the quarter of the centre strip under its pixel pins and in
its lane zone during global placement. The lane's cells are found from its
registers over nets of 16 pins or fewer (about 8,950 cells and 101,000 um2 a
lane), and the regions are removed before repair. The write-driver and output
regions shrink to three and ten rows. The die takes the whole outline (380 rows)
and the halo is 3 um.

The lanes stayed in place, and the worst placed path improved to -0.697 ns and
met after the clock tree (+0.363 ns). But the wiring was concentrated in the lane
areas, and global routing overflowed more than in A1::

    [WARNING GRT-1285] 1668 nets must cross the edge of the area from (0.0, 0.0) to (3669.0, 607.2) um, but at these settings the router counts 923 tracks across it, so the route can't finish.
    [INFO GRT-9011] Tightest area (2290.8, 469.2) (2318.4, 496.8) um: 913% of what detailed routing can fill; 52.1% of the die is above 100%.

.. image:: sbr_reva_congestion_a2.png

A3: every row used evenly
-------------------------

A3 drops the lane regions, places routability-driven from the start at a target
density five points above the cells' share of the rows, keeps the north channels
for wires under hard blockages, sizes the corridor to 55 um from the output bus's
track count, and gives the 15 um to the centre strip (120 um). Placement was
-1.212 ns, +0.813 ns after the clock tree, and global routing came down to 16,715
tracks, but no further::

    [WARNING GRT-1285] 1063 nets must cross the edge of the area from (0.0, 0.0) to (3669.0, 993.6) um, but at these settings the router counts 966 tracks across it, so the route can't finish.
    [INFO GRT-9011] Tightest area (1131.6, 455.4) (1159.2, 483.0) um: 242% of what detailed routing can fill; 18.3% of the die is above 100%.

.. image:: sbr_reva_congestion_a3.png

What limits the outline
-----------------------

The 13 macros cover 2.48 mm2 and block met1 to met4 whole (their LEF obstructs
97% of each layer), so at 3.88 mm2 every signal runs in the 1.29 mm2 that they
leave, which also holds all the cells. A1 to A3 asked for 0.64 to 0.83 million
gcell tracks of the 1.26 million there, and the placed design needs about 5 m of
wire. Two cuts bind. About 1,060 nets cross the north row (the pixel data down to
the lanes, the write data of LONG0 to LONG5 and CLIP, and lane logic that the
placer put in the input strip), and channels of 40 um offer 966 tracks across it.
The centre strip, 99 to 120 um high, cannot carry the lanes' wiring along the die.
More of one means less of the other within 3.88 mm2, so the outline is not
reached with signals on met1 to met4.

A4 to A9: the floorplan sized for routing
-----------------------------------------

From A3 we sized the two cuts instead of the outline: 60 um north channels (1,340
tracks across the north row) and a 160 um centre strip (A4). A4 left 147 tracks
over capacity, at the top corners of the south macros beside the lane zones.
Soft blockages of 40 um on those corners (A5) left 31 tracks, one on each of a
few gcells along the macros' top edges, and A5 was routed to the end with no
router violation. A 6 um halo and 60 um corner blockages (A6) moved the residue
into columns of the centre strip above the zone entrances (41 tracks), and a
180 um centre strip (A7) brought it to 8 tracks on three gcells that straddle
SHORT1's east edge. With the same 5% reserve on met2 and met4 as on met1 and met3
(A8), one edge at LONG1's bottom-right corner stays one track over. A9 put the
same 60 um soft blockages on the north macros' bottom corners, and the single edge
became seven, one track each, next to the blockages' edges in the centre strip.
The residue moves with every change and stays at a few single tracks on gcells
that are partly macro, which the detailed router resolves, so A8 is the layout
that goes on (L7). Its global route, with the edge over capacity in red:

.. image:: sbr_reva_congestion.png

Not checked
-----------

A1 to A4 and A6 were not routed in detail. No sign-off run was made on any of
them; the layout that is signed off is recorded in ``reva-signoff.rst``.
