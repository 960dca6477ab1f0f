Revision B: ECO on revision A's routed database (E1)
====================================================

Revision B starts from a copy of revision A's final database of run L3 (commit
``2f0ba29``). The pin stage walks back from each ``rep_out`` port buffer and
removes the repeaters that serve only that port, then moves the 275 output pins
by +2,803.24 um, which maps revision A's span (12.65 to 1,404.15 um) onto the east
third (2,815.89 to 4,207.39 um) in the same order. The port buffers follow their
pins. The repair stage holds every other net and locks every existing cell, then
repairs the freed nets against the revision B budgets on global routes, and the
route stage keeps the clock nets fixed while the router rewires the rest.

From the stage logs:

::

    pins: 533 repeaters and 0 diodes removed from the output nets
    pins: revision A span 12.650 to 1404.150 um, offset 2803.240 um, revision B span 2815.890 to 4207.390 um
    repair: 327 cells added, 0 resized, 0 moved
    route: 1265 clock nets held
    check_eco: added, resized and moved 602 = 1.04% of the start
    check_eco: registers, macros and the clock network are unchanged

.. list-table:: Timing with the revision B constraints (flow extraction)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - ``pix_in`` setup
     - ``rep_out`` setup
   * - func, slow
     - +0.826
     - +0.315
     - +1.214
     - +0.970
   * - func, fast
     - +2.969
     - +0.089
     - +3.221
     - +3.220
   * - shift, slow
     - +17.017
     - +0.315
     -
     -
   * - shift, fast
     - +18.424
     - +0.089
     -
     -

The router ended with 0 violations. The incremental global route started from
revision A's guides, which carry 4 tracks of overflow, and reported nothing worse.

Earlier tries, on revision A's layout of L2 while the ECO was written: with the
nets marked untouchable but the cells not locked, repair still moved 23 cells,
two of them flip-flops, so every existing cell is now locked. Without fixed clock
nets, the router rewired six clock leaf nets, so the clock nets are now held, and
44 new cells that landed under clock metal are legalised again around temporary
blockages.

``pix_rst_n`` keeps revision A's 3.6 ns budget in revision B, because the
revision raises the delay of the pixel input bus alone. At 4.5 ns its recovery
path at the reset synchronizer would miss by about 0.5 ns (flow extraction).

E2: on revision A's layout of L4
--------------------------------

Revision A now keeps its port buffers fixed beside their pins, so the pin stage
frees each ``rep_out`` port buffer before it follows its pin and fixes it again
after legalisation (the first try stopped with ODB-0359, a move of a fixed
instance). From the stage logs of commit ``a6f272f``:

::

    pins: 351 repeaters and 0 diodes removed from the output nets
    check_eco: added 292, removed 351, resized 0, moved 275, nets rerouted 579
    check_eco: added, resized and moved 567 = 0.99% of the start
    check_eco: registers, macros and the clock network are unchanged
    timing: func  slow setup   0.653 hold   0.293 | pix_in setup   0.701 hold   0.293 | rep_out setup   1.015 hold   0.583
    timing: func  fast setup   2.944 hold   0.075 | pix_in setup   3.103 hold   0.075 | rep_out setup   3.207 hold   0.175

With the 4.5 ns budget the pixel inputs keep 0.701 ns of setup slack at ss, so
revision A leaves them 1.6 ns at its own 3.6 ns budget, above the 1.2 ns that the
plan asks for.

E3: on revision A's layout of L6
--------------------------------

Revision A now repairs slew to 1.2 ns, so its output nets carry more repeaters,
and the revision B stages repair to the same 1.2 ns. From the stage logs of
commit ``15ef3c5``, built by ``make signoff``:

::

    pins: 692 repeaters and 0 diodes removed from the output nets
    repair: 364 cells added, 0 resized, 0 moved
    route: 1107 clock nets held
    check_eco: added 364, removed 692, resized 0, moved 275, nets rerouted 567
    check_eco: added, resized and moved 639 = 1.10% of the start
    check_eco: registers, macros and the clock network are unchanged
    timing: func  slow setup   0.551 hold   0.296 | pix_in setup   0.883 hold   0.400 | rep_out setup   1.008 hold   0.313
    timing: func  fast setup   3.122 hold   0.082 | pix_in setup   3.122 hold   0.109 | rep_out setup   3.272 hold   0.089

The hand-off's interface slack report gives the pixel inputs 1.926 ns of setup
slack at ss in revision A, at its own 3.6 ns budget, above the 1.2 ns that the plan
asks for, and 1.026 ns in revision B at 4.5 ns. The incremental global route of the
repair stage reports one track over capacity on an edge that still has free
tracks, against the 10 over which revision A's stored routes already read in the
ECO's session. Setting the flow's layer reserve in the ECO stages changed neither
figure, and the router finished with no violation.

E4: on revision A's layout of L7
--------------------------------

The same ECO on the new outline, from the stage logs of ``make signoff`` in a clean
checkout of commit ``b50d7ca``::

    pins: 629 repeaters and 0 diodes removed from the output nets
    pins: revision A span 12.190 to 1260.630 um, offset 2516.200 um, revision B span 2528.390 to 3776.830 um
    repair: 337 cells added, 0 resized, 0 moved
    route: 1199 clock nets held
    check_eco: added 337, removed 629, resized 0, moved 275, nets rerouted 638
    check_eco: added, resized and moved 612 = 1.07% of the start
    check_eco: registers, macros and the clock network are unchanged
    timing: func  slow setup   0.605 hold   0.282 | pix_in setup   1.234 hold   0.571 | rep_out setup   1.010 hold   0.467
    timing: func  fast setup   2.954 hold   0.107 | pix_in setup   3.308 hold   0.178 | rep_out setup   3.158 hold   0.107

The incremental global route of the pin stage ends with 13 gcell edges one track
over the adjusted capacity, all with free tracks, and the router finishes with no
violation. The output setup slack at ss in revision B is 1.385 ns in the hand-off
(0.959 ns in E3, on the 4,220 um die, timed by the router).

E5: on revision A's layout A14 at the outline
---------------------------------------------

The first run of the ECO on layout A14 (``make eco`` at commit ``422cae3``) left
the outputs 0.021 ns short of the revision B budget at ss after routing::

    timing: func  slow setup  -0.021 hold   0.187 | pix_in setup   1.329 hold   0.548 | rep_out setup  -0.021 hold   0.502

The worst path ran from lane 0's register ``rep_out_data[19]`` at the west end
through four repeaters of 0.47 to 0.93 ns to its pin in the east third. The repair
stage's setup repair had reached +0.173 ns on global-route estimates and was then
taken back, as the router reported, because it cost hold slack. On the global
routes of the routed database, paths that the stage holds fixed show hold misses of
up to 0.066 ns (``u_regs.u_pixel.fs_weight[18]``) that extraction does not show,
and the repair can mend none of them. Three variants of the slew repair (a 50%
slew margin, buffering planned anew, and both) added more cells and were taken
back the same way. Timed on placement estimates instead, the
repair keeps its setup moves (commit ``a9a1f25``), and the stage logs read::

    pins: 428 repeaters and 0 diodes removed from the output nets
    pins: revision A span 12.190 to 1190.710 um, offset 2375.900 um, revision B span 2388.090 to 3566.610 um
    repair: 353 cells added, 0 resized, 0 moved
    route: 1127 clock nets held
    check_eco: added 353, removed 428, resized 0, moved 275, nets rerouted 664
    check_eco: added, resized and moved 628 = 1.11% of the start
    check_eco: registers, macros and the clock network are unchanged
    timing: func  slow setup   0.083 hold   0.176 | pix_in setup   1.333 hold   0.544 | rep_out setup   0.301 hold   0.506
    timing: func  fast setup   3.014 hold   0.044 | pix_in setup   3.339 hold   0.150 | rep_out setup   3.014 hold   0.137

Run S13 signed off this revision B (``reva-signoff.rst``). The outputs keep less
slack than in E4 (+0.301 against +1.010 ns at ss in the ECO's own timing), since
lane 0's outputs run about 2.2 mm with 0.9 ns less budget, as the design review
expected (R4-3). Why E4 closed the same kind of path with repair of slew alone was
not found.

E6: revision B on the spares layout
-----------------------------------

Revision B was made again by the same ECO from layout A30, which carries the spare
cells and the clock-tree changes of ``reva-clock-leaves.rst``. The ECO's scripts did
not change. Its logs (commit ``0efe3f2``)::

    check_eco: start 57023 cells, final 56915
    check_eco: added 350, removed 458, resized 0, moved 275, nets rerouted 666
    check_eco: added, resized and moved 625 = 1.10% of the start
    check_eco: registers, macros and the clock network are unchanged
    timing: func  slow setup   0.140 hold   0.185 | pix_in setup   1.161 hold   0.617 | rep_out setup   0.435 hold   0.489
    timing: func  fast setup   2.984 hold   0.055 | pix_in setup   3.313 hold   0.154 | rep_out setup   3.060 hold   0.150

The spares count among the start's cells and stay where they are. Revision B keeps
revision A's function, with ``STATUS`` bit 3 reading 0, and its equivalence is
proved with the unchanged RTL (run S22 in ``reva-signoff.rst``).
