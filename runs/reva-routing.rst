Revision A: global route without overflow (L5, L6)
==================================================

Layout L4 reached the end of the flow with 91 tracks of global-route overflow on
74 gcell edges, and the incremental route after repair still had 78. Every one of
those edges had free tracks, so the overflow was only against the capacity that
the layer adjustments leave, and the detailed router cleared it with no violation
in under a minute. The requirement is a global route with no overflow, so we went
after both the places and the reserve.

Where the overflow was
----------------------

``make congestion-map`` draws the standard-cell density in 20 um bins (dark blue
under 15%, then steps of 15 points through light blue and green to yellow at 60%
and over), the macros in grey, and a red square on each gcell edge over capacity. On L4 (rebuilt from commit
``cbad0fa``, ``sbr_reva_congestion_l4.png``) the edges cluster in three places:

* the top corners of the south macros, worst at SHORT0's north-west corner, where
  lane 0's reconstruction logic is packed against the macro and its wires turn
  down the end zone (22 of the 91 tracks in one 100 um square);
* the mouth of the north channel between CLIP and LONG3, where lane 2's input
  pins meet the write data of LONG3 in the 30 um input strip (26 tracks);
* the bottom corners of SHORT1 and SHORT3, where the output bus leaves the
  channels for the corridor.

A gcell on a macro corner is partly macro and holds only 10 to 17 tracks, so one
or two extra wires overflow it.

What was tried
--------------

The trials started from L4's clock tree database or from the floorplan, with the
router's tracks counted after its last pass. Trials at 2 or 3 threads do not
place exactly as the flow's 8 threads do, so their counts compare only roughly.

.. list-table::
   :header-rows: 1

   * - Change
     - Threads
     - Overflow (tracks)
   * - None (L4)
     - 8
     - 91
   * - Reserve on met1 and met2 cut to 20 and 25%
     - 3
     - 14
   * - Reserve cut to 15 and 20%
     - 3
     - 6
   * - Reserve cut to 10, 15, 5 and 10% on met1 to met4
     - 3
     - 3
   * - Macro halo 12 um instead of 8, reserve 20 and 25%
     - 2
     - 21
   * - Input strip 37 um instead of 30, reserve 20 and 25%
     - 2
     - 23
   * - Soft blockages on the south macros' top corners, L4's reserve
     - 3
     - 95
   * - Corner blockages and reserve 15 and 20%
     - 3
     - 3, and 1 after repair
   * - Corner blockages and reserve 10, 15, 5 and 15% (L5)
     - 8
     - 0, and 0 after repair
   * - L5 with slew repaired to 1.2 ns (see below)
     - 8
     - 1, and 2 after repair
   * - Same with reserve 5, 10, 5 and 10%
     - 8
     - 0, and 1 after repair
   * - Same with a second full route after repair (L6)
     - 8
     - 0, and 0 after repair
   * - Same with 90 um blockages on all four corners of the south macros
     - 8
     - 0, and 0 after repair, but setup WNS +0.44 ns

The larger halo and the taller input strip moved the overflow but did not remove
it. The corner blockages alone did nothing at L4's reserve, but with a smaller
reserve they took away the corners, which a smaller reserve alone left. What
stayed after that were single tracks at the bottom corners of SHORT1 and SHORT3
and in the output register regions of lanes 1 and 2, where repair adds buffers
after the full route and the incremental route that follows gives them only a few
passes.

The fix
-------

The floorplan puts a soft blockage 60 um square on each top corner of the six
south macros (commit ``3d280c3``). Global routing keeps 5% of met1, 10% of met2,
5% of met3 and 10% of met4 for the detailed router instead of 30, 35, 10 and 15%,
and routes the whole design a second time after repair (commit ``15ef3c5``).

Sign-off S7 on L5 failed one item of ``electrical``:

::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 1 pins over; worst output576/A 1.602 ns (at most 1.5)

``output576`` is the port buffer of ``rep_out_data[214]``. A ``clkinv_16`` 2.2 mm
to the east drove it over one corridor wire of 0.54 pF, which the flow read at
0.87 ns of slew on global-route estimates and 1.34 ns on its own extraction. The
flow and the revision B stages now repair slew to 1.2 ns, a fifth under the SDC's
limit, and the router's repair after detailed routing then buffers such wires.
On L6 ``signoff run --only electrical,slack,clocks`` passed, with setup +0.607 ns,
hold +0.052 ns and a worst clock-pin slew of 122.8 ps at typical.

.. list-table::
   :header-rows: 1

   * - Figure
     - L4 (``cbad0fa``)
     - L5 (``3d280c3``)
     - L6 (``15ef3c5``)
   * - Global-route overflow, full route
     - 91 tracks on 74 edges
     - 0
     - 0
   * - Overflow after repair
     - 78 tracks on 65 edges
     - 0
     - 0 (second full route)
   * - Detailed routing, violations
     - 0
     - 0
     - 0
   * - Setup WNS, final stage, flow extraction
     - +0.653 ns
     - +0.713 ns
     - +0.551 ns
   * - Hold WNS, final stage
     - +0.075 ns
     - +0.091 ns
     - +0.074 ns
   * - Worst slew at sign-off, ss
     - under the limit (S5)
     - 1.602 ns, over (S7)
     - under the limit
   * - Utilization (``check_floorplan.py``)
     - 26.1%
     - 26.2%
     - 26.6%

``sbr_reva_congestion.png`` is the map of L6 after its first full route, which has
no red square. The router still names a tightest area above 100% of what it
expects to fill, in 0.4% of the die, and the detailed router fills it with no
violation.
