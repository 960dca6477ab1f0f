125 MHz grade: closure runs G1 to G15, sign-offs S24 to S35, trials M1 to M4
============================================================================

The grade runs revision A's design with pix_clk at 8.0 ns and cfg_clk at
16.0 ns on revision A's outline, pins and macro rows. Layout G4 missed setup at
ss by 0.147 ns on 13 endpoints in sign-off (S24). Layout G10, with the channel
mouths held at half density and a slew repair after routing, gave SIGNOFF PASS
(S25), setup +0.174 ns at ss and hold +0.062 ns at ff, but its flow gate read one
endpoint at -0.044 ns on the flow's extraction. Layout G13, whose repair after
routing prices the period higher, passes the flow gate's setup item (+0.076 ns)
and gave SIGNOFF PASS (S30), setup +0.176 ns at ss and hold +0.062 ns at ff.
Layout G14, whose placement looks at routes with the router's layers and
reserve, halves the first global route's overflow (326 tracks against 632) and
gave SIGNOFF PASS (S35), setup +0.420 ns at ss and hold +0.074 ns at ff.

First layout and its bins (G1)
------------------------------

G1 was the frozen RTL synthesized at 8.0 ns with no extra margin, on revision
A's floorplan, with scan flops, clock gates, OCV and uncertainty in. Its build
folder was not kept, so its bins survive only as the figures below, read at the
time from its placement and final reports. They are not rebuilt by any target.

.. list-table::
   :header-rows: 1

   * - Bin (G1, final stage, setup at ss)
     - Figure
   * - Merge stages 7 and 8 (weight times sample, partial sums)
     - 136 endpoints failing
   * - Reconstruct stage 2 (ratio multiply)
     - 33 failing
   * - Merge stage 4, consistency stage 4
     - a few failing, under 0.1 ns
   * - ``pix_rst_n`` recovery at its synchronizer
     - -0.32 ns
   * - cfg_clk to pix_clk
     - +0.468 ns
   * - Interface ports
     - none under +0.3 ns

G1 went from -0.299 ns placed to +0.267 ns after the clock tree, -0.688 ns at
global route (TNS -23.1, 22 tracks of overflow) and -0.437 ns final (TNS
-26.3, hold +0.080, no router DRC). ``report_failing_paths`` put the cause in
the wires (1 to 2 ns against a best of 0.03 to 0.3 ns, with detours), in the
fanout trees of the weight and ratio registers (about 1.5 ns), and in about
0.2 ns of adverse skew.

The first layout rebuilt (G11)
------------------------------

``make first-layout-125`` rebuilds a first layout from committed files, in
``build/sbr_125_first``: the frozen RTL (no ``SBR_GRADE`` define) synthesized
against the grade's SDC with no margin (47,072 cells), placed on revision A's
floorplan, spare groups and outline (``SBR_FIRST_LAYOUT=1`` leaves out the
grade's placement regions, channel mouths and register-block spare groups), with
scan flops, clock gates, OCV and uncertainty in, and its setup endpoints binned
at ss on placement estimates by ``flow/path_bins.tcl``. Run G11 (commit
``e23071c``): worst -0.657 ns, TNS -14.094 ns after placement, where G1 read
-0.299 ns; G1's flow state is held by no commit, so the two differ by whatever
changed in revision A's flow and in synthesis since. G10, the grade's final
layout, reads +0.020 ns at the same stage.

.. code-block:: text

   bin (G11, placement, setup at ss)   worst   failing  within 0.3 ns
   lane.u_consistency stage 4          -0.657      15       44
   lane.u_merge stage 4                -0.543       7       28
   lane.u_reconstruct stage 2          -0.444      50      226
   lane.u_clip_detect stage 2          -0.278       3        3
   lane.u_merge stage 7                -0.145       4       52
   lane.u_reconstruct stage 3          -0.066       2       21
   lane.u_merge stage 8                -0.059       1       14
   lane.u_consistency stage 5          +0.039       0        9
   cfg_clk to pix_clk                  +0.276       0        1
   interface ports (pixel in, out, AXI)   none within 0.3 ns

   crossings and resets (G11, placement)
   setup    cfg_clk to pix_clk    +0.276   hold  +0.219
   setup    pix_clk to cfg_clk    +3.366   hold  +0.287
   pix_rst_n  recovery +1.541, removal +0.803
   cfg_rst_n  recovery +11.588, removal +0.108
   synchronized pix_rst_n to its registers, setup +0.626

The worst paths of each bin are in ``path_bins.txt`` of the build. As in G1, the
lanes' multiply and compare stages (reconstruct stage 2, consistency and merge
stage 4, merge stage 7) hold the failing endpoints; every other unit, the ports
and both resets stay above +0.3 ns at placement.

Changes and their runs
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Final WNS / TNS (ns)
     - Outcome
   * - G1
     - frozen RTL at 8.0 ns, revision A's floorplan
     - -0.437 / -26.3
     - bins above
   * - E1
     - setup margin 0.5 ns in the clock tree stage's repair
     - stopped at global route (-1.545 before repair)
     - rejected
   * - G2
     - synthesis margin 1.0 ns; reset synchronizers held in a 20 um region
       beside their pins
     - -0.611 / -20.3
     - recovery met; every failing path in lane 3, whose merge stages the
       placer put in lane zone 2
   * - H
     - synthesis at high effort, lane anchors
     - -0.750 / -66.7
     - rejected
   * - G3
     - lane anchors (each lane's 96 stage-1 registers held above its zone)
     - stopped in the clock tree stage on a one-sided leaf
     - lanes placed in order
   * - G4
     - anchors, reset region, synthesis margin 1.0 ns, and the grade's RTL
       copies of the per-sample weight (merge stage 6) and of the ratio
       (reconstruct stage 2)
     - -0.280 / -4.42, hold +0.061
     - best layout; signed off as S24
   * - G5
     - G4 with the repair priced at 20% of area for 1% of period from
       placement on
     - -0.750 / -30.0
     - rejected: the clock tree stage added 2,463 setup cells against 634,
       and global routing read -5.639 ns before repair
   * - G6
     - G4 with that price in the repair after routing alone
     - -0.367 / -4.80
     - rejected: the repair still found no step that gained (RSZ-9933)
   * - G7
     - G4 with the repair after routing also taking rounds of small gain and
       the further rounds of a closing miss
     - -0.382 / -2.38
     - rejected: its first round read -0.456 ns where G4's read -0.318 ns
   * - G8
     - G4 with the columns over the top-left corners of SHORT2 and SHORT4
       held at half density during global placement
     - -0.044 / -0.044, hold +0.052
     - kept; sign-off's slack check +0.173 ns, but one pin at 1.513 ns of
       slew against 1.5 ns
   * - G9
     - G8 with a slew repair on extracted wires after routing, every net free
     - -0.044 / -0.044
     - rejected: slew met, but an SRAM output rebuffered and rerouted read
       32.6 fF at sign-off against 27.6 fF
   * - G10
     - G8 with that slew repair held to the nets within 5% of the limit
     - -0.044 / -0.044, hold +0.052
     - best layout; signed off as S25
   * - G12
     - G10 with the repair after routing pricing 1% of the period at 10% of
       area (commit ``e23071c`` with that setting)
     - -0.008 / -0.008, hold +0.052
     - rejected: the repair's first round reached -0.006 ns and its second
       was taken back for too little gain, pricing the period at 7.6%
   * - G13
     - G10 with that price at 30% (commit ``ae0e08c``)
     - +0.076 / 0, hold +0.052
     - best layout; flow gate's setup item passes; signed off as S30
   * - G14
     - G13 with the placement looking at routes on the router's layers and
       reserve (commit ``cbb0ced``)
     - +0.318 / 0, hold +0.052
     - best layout; first global route 326 tracks over against 632; signed
       off as S35
   * - G15
     - G14 without the half-density columns
     - stopped at global route: -0.095 / -0.095 after repair
     - rejected: 704 tracks over after repair against G14's 524

G6 had tried a price of 20% in the repair after routing on G4 and found no step
that gained. On G10, whose lane 2 merge logic G8 had taken out of the detours, the
repair stopped at -0.043 ns with one endpoint failing and said why: with 31.5% of
the cells' area free it priced 1% of the period at 2.7% of area and took its
second round back (RSZ-9933). The tool gives 10 to 30% where the core has room.
At 10% (G12) the first round reached -0.006 ns and the second was again taken
back; at 30% (G13) three rounds were kept, ending at +0.081 ns with no failing
endpoint and hold at +0.051 ns, and the final stage reads +0.076 ns. The repair
changed a few cells on the failing paths (G13 has one instance fewer than G10);
global routing is the same as G10's, so the overflow stays 632 and 581.

G4 went from +0.144 ns placed to +0.534 ns after the tree, -1.914 ns on global
routes before repair, -0.435 ns after it and -0.280 ns final. It takes 4.3
minutes at seven threads.

G4's bins
---------

From ``make path-bins-125`` on G4's final stage (flow extraction), setup at
ss, endpoints within +0.3 ns:

.. code-block:: text

   bin                           worst  failing  within
   lane.u_merge stage 7         -0.280       26      61
   lane.u_merge stage 8         -0.167        4      12
   lane.u_consistency stage 4   -0.064        1       6
   lane.u_merge stage 4          0.006        0      13
   lane.u_reconstruct stage 2    0.048        0      33
   lane.u_consistency stage 5    0.103        0       2
   lane.u_reconstruct stage 3    0.165        0       4
   cfg_clk to pix_clk            0.238        0       1
   setup     cfg_clk to pix_clk     0.238
   hold      cfg_clk to pix_clk     0.179
   setup     pix_clk to cfg_clk     3.889
   hold      pix_clk to cfg_clk     0.355
   recovery  pix_rst_n              2.003
   removal   pix_rst_n              0.229
   recovery  cfg_rst_n             10.418
   removal   cfg_rst_n              0.117
   setup     synchronized reset     0.423

Twenty-two of the 31 failing endpoints are in lane 2. Its merge logic sits in
the 158 um channel between SHORT3 and SHORT4, and the global route's tightest
area is at the channel's mouth (2,456 to 2,511 um, 455 to 483 um, 129% of
what detailed routing can fill). The worst path's wires are short (under
70 um a hop); its time goes into weak cells behind loads that repair had
already grown (a nand2_2 at fanout 15 with a 0.68 ns slew, an o22ai_1 at
0.81 ns, an xor2_1 at 0.90 ns).

From G4 to G10
--------------

``report_failing_paths`` on G4's final stage split the worst path's 7.2 ns into
4.5 ns of gates and 2.0 ns of wire, where the best wires would have taken
0.015 ns: the path's registers stood 71 um apart and its nets ran 408 um, 5.7
times that distance. The second path was routed 6.7 times its distance. The
global route's overflow lay in two columns of horizontal gcell edges over the
top-left corners of SHORT2 and SHORT4, up to two tracks a gcell across the centre
strip's whole height (x 1,300 to 1,450 um and 2,456 to 2,511 um), and lane 2's
merge stages stood in the second column (``sbr_125_congestion_g4.png``). The
repair priced buffers and sizes against detoured wires and gained nothing
(RSZ-9933), whatever area it was allowed (G5, G6).

A probe on G4's routed database, not part of any flow, ran the repair after
routing a second time with rounds of small gain: -0.191 ns, TNS -1.14. G7 put
those options into the flow's own repair after routing instead, and came out
worse than G4 (-0.382 ns), because its first round took a different step.

G8 attacked the detours: a placement blockage of at most 50% density over each
of the two columns (140 by 161 um, from 20 um west of the SRAM's left edge),
taken off after global placement, since the legalizer counts the tap cells
under it as misplaced. Lane 2's logic then stood beside the column.

.. list-table::
   :header-rows: 1

   * - Stage (setup at ss, flow)
     - G4
     - G8 and G10
   * - Placement
     - +0.144
     - +0.020
   * - Clock tree
     - +0.534
     - +0.533
   * - Global route before repair (WNS / TNS)
     - -1.914 / -70.0
     - -1.311 / -76.6
   * - Global route after repair (WNS / TNS)
     - -0.435 / -1.82
     - -0.104 / -0.44
   * - Final (WNS / TNS)
     - -0.280 / -4.42
     - -0.044 / -0.044
   * - Overflow, first route and after repair (tracks)
     - 241 / 201
     - 632 / 581

The overflow grew: most of it is wires that only cross the columns, now on
both sides of them and near SHORT3's lower left corner
(``sbr_125_congestion_g10.png``, made by ``make congestion-map-125`` on G10). The detailed router finished with no violation.

Sign-off's slack and electrical checks on G8 gave setup +0.173 ns at ss and one
failure: ``gen_lane[3].u_lane.table_address[0]`` at 1.513 ns of slew against the
SDC's 1.5 ns. Its 0.40 pF net across three lanes read 1.206 ns in the flow,
against the flow's 1.2 ns, and the repair after routing had ended one round short
of that target. G9 added a slew repair on extracted wires after routing, with 5%
margin: the slew failure went, but the repair also rebuffered an SRAM output
that stood 0.4 fF over the flow's 22 fF, its new route read 32.6 fF at sign-off
against the SRAM's 27.6 fF, and the electrical check failed on that instead.
G10 holds every net but those with a pin over 95% of the slew limit (five nets;
six buffers, two cells resized), and sign-off's slack and electrical checks then
passed: setup +0.1735 ns at ss, hold +0.0624 ns.

G10's bins
----------

From ``make path-bins-125`` on G10's final stage (flow extraction), setup at ss,
endpoints within +0.3 ns:

.. code-block:: text

   bin                           worst  failing  within
   lane.u_merge stage 7         -0.044        1      19
   lane.u_merge stage 4          0.098        0       5
   lane.u_reconstruct stage 2    0.103        0       7
   lane.u_merge stage 8          0.153        0       2
   u_regs                        0.186        0       7
   setup     cfg_clk to pix_clk     0.420
   hold      cfg_clk to pix_clk     0.195
   setup     pix_clk to cfg_clk     3.220
   hold      pix_clk to cfg_clk     0.367
   recovery  pix_rst_n              1.892
   removal   pix_rst_n              0.275
   recovery  cfg_rst_n             10.402
   removal   cfg_rst_n              0.120
   setup     synchronized reset     0.459

The clock report on G10 gives pix_clk spreads of 0.454 ns at ss and 0.221 ns at
ff (G4: 0.275 and 0.158), and cfg_clk's mean arrival 0.203 ns (ss) and 0.153 ns
(ff) ahead of pix_clk's. G10 takes 7.3 minutes at seven threads.

G13's bins
----------

From ``flow/path_bins.tcl`` on G13's final stage (flow extraction), setup at ss,
endpoints within +0.3 ns:

.. code-block:: text

   bin                           worst  failing  within
   lane.u_merge stage 7          0.076        0      15
   lane.u_merge stage 4          0.103        0       6
   lane.u_reconstruct stage 2    0.119        0       8
   lane.u_merge stage 8          0.153        0       2
   u_regs                        0.186        0       7
   setup     cfg_clk to pix_clk     0.420
   hold      cfg_clk to pix_clk     0.195
   setup     pix_clk to cfg_clk     3.220
   hold      pix_clk to cfg_clk     0.367
   recovery  pix_rst_n              1.892
   removal   pix_rst_n              0.275
   recovery  cfg_rst_n             10.402
   removal   cfg_rst_n              0.120
   setup     synchronized reset     0.465

Placement on the router's layers (G14, G15)
-------------------------------------------

G13's global route overflowed by 632 tracks on its first route and by 581 after
repair, half of it on the horizontal layers of the centre strip at x 2,400 to
2,550 um, the column over SHORT4's top-left corner (295 tracks), and 78 at x
1,350 to 1,500 um, the column over SHORT2's. Every edge over had free tracks
below the 5% reserve, and the detailed router finished clean. The nets on those
edges are lane 2's own: the column at half density splits lane 2's logic between
lane zone 2's mouth (x 2,380 to 2,440 um) and the strip over SHORT4 (x 2,450 to
2,900 um), so its stage-to-stage nets cross the column.

The placement stage set no routing layers and no reserve; only the global route
stage did. G14 gives the placement the same ``set_route_layers`` as the global
route stage (``flow/setup.tcl``), for the grade only, since revision A's layout is
signed off and stays as it is (its final DEF, rebuilt with the shared procedure,
is the same byte for byte). With the router's settings the placer's routability
check, which judges congestion from global routes, read the crowding higher: the
top 1% of gcells at 1.49 times the target against 1.45 in the first placement, and
1.70 against 1.60 in the timing-driven one. It then swelled cells in the
timing-driven placement up to a target density of 0.99, where in G13 it had
swelled none there. Which setting the check had taken otherwise was not found: a
global route run by hand on G14's placement without them picks met1 to met4 with
the same capacity as the global route stage.

.. list-table::
   :header-rows: 1

   * - Stage (setup at ss, flow)
     - G13
     - G14
     - G15 (G14 without the columns)
   * - Placement
     - +0.020
     - +0.216
     - +0.209
   * - Clock tree
     - +0.533
     - +0.526
     - +0.801
   * - Global route before repair (WNS / TNS)
     - -1.311 / -76.6
     - -1.507 / -34.5
     - -0.618 / -21.7
   * - Global route after repair (WNS / hold)
     - -0.104 / +0.022
     - +0.289 / -0.006
     - -0.095 / +0.006
   * - Routed, after the repair on extracted wires (setup / hold)
     - +0.076 / +0.052
     - +0.318 / +0.052
     - not routed
   * - Overflow, first route and after repair (tracks)
     - 632 / 581
     - 326 / 524
     - 326 / 704

G14's congestion map (``sbr_125_congestion.png``, ``make congestion-map-125``,
first route) shows what is left: the two columns over the top-left corners of
SHORT2 and SHORT4. G14's first route has 173 tracks over in SHORT4's column and 66 in SHORT2's;
after repair 224 and 82, and 154 on the vertical layers of the 16 um gap between
SHORT2 and SHORT3 (x 1,794 um, 170% of what detailed routing can fill), where the
repair's slew buffers sit at both ends of the input path's write-data nets down to
the SHORT write registers in the south strip. The detailed router finished G14
clean (DRC 0, antennas 0), and the flow gate passes every item but overflow. G14
at four threads and at seven gave the same DEF at every stage from placement to
detailed routing (the final stage ran at seven threads only).

G15 tried whether G14's placement needs the columns any more. It does: without
them lane 2's logic went back into the column, global route after repair read
-0.095 ns, and the overflow after repair rose to 704 tracks. G15 was not routed.

G14's bins, from ``make path-bins-125`` on the final stage (flow extraction):
no unit has an endpoint within +0.3 ns.

.. code-block:: text

   setup     cfg_clk to pix_clk     0.609
   hold      cfg_clk to pix_clk     0.114
   setup     pix_clk to cfg_clk     3.608
   hold      pix_clk to cfg_clk     0.406
   recovery  pix_rst_n              1.955
   removal   pix_rst_n              0.321
   recovery  cfg_rst_n             10.579
   removal   cfg_rst_n              0.109
   setup     synchronized reset     0.679

The clock report on G14 gives pix_clk spreads of 0.335 ns at ss and 0.202 ns at
ff, and cfg_clk's mean arrival 0.201 ns (ss) and 0.119 ns (ff) ahead of
pix_clk's.

Sign-off S24
------------

``signoff run signoff/sbr_125.toml --record`` on G4, commit ``17a9926`` with
the grade's hooks as committed, 18.1 minutes. Verdict SIGNOFF FAIL, on slack
alone.

.. code-block:: text

   FAIL  slack  47 of 48 items passed
         fail setup/func/ss_100C_1v60: -0.14661 ns, gen_lane[2]...weight_copy_s6[9] to
         gen_lane[2]...partial_low_s7[57]; 13 of 24944 endpoints miss, by 0.9199 ns in all
   figures: bench_row_cycles=256 synth_cells=49386 die_area_um2=3.8743e+06 power_mw=245.09
            setup_slack_ns=-0.14661 hold_slack_ns=0.068432

.. list-table::
   :header-rows: 1

   * - Figure (S24)
     - ss
     - tt
     - ff
   * - Setup, functional mode (ns)
     - -0.147
     - +2.448
     - +2.781
   * - Hold, functional mode (ns)
     - +0.244
     - +0.153
     - +0.068
   * - Setup, shift mode (ns)
     - +17.614
     - +18.471
     - +18.781
   * - Hold, shift mode (ns)
     - +0.244
     - +0.153
     - +0.068

Other S24 figures: power 245.1 mW, IR drop 0.71% (12.8 mV), DRC 0, LVS
passed, antennas passed, router violations 0, 62,391 placed cells (49,386
from synthesis), cell area 0.647 mm2, die 3.874 mm2 at 83.2% with the macros.
The clock report on G4 (``make clock-report-125``) gives pix_clk spreads of
0.275 ns at ss and 0.158 ns at ff, and cfg_clk's mean arrival 0.136 ns (ss)
and 0.115 ns (ff) ahead of pix_clk's. The floorplan check passed 32 of 32
items, with its spare items; the flow gate failed setup and overflow, both
pending. Equivalence of G4's routed netlist with the RTL at the grade's
parameters, the four-state reset check and the coverage and mutant runs of
the bench passed.

Sign-off S25
------------

``signoff run signoff/sbr_125.toml --record`` on G10, commit ``38879fc``, 36
minutes (beside the first layouts of a ``make signoff``). Verdict SIGNOFF PASS,
29 checks passed, none failed; ``frozen``, ``rebuilt``, ``levels``, ``faults`` and
``record`` do not apply.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   figures: bench_row_cycles=256 synth_cells=49386 die_area_um2=3.8743e+06
            cell_area_um2=6.5346e+05 power_mw=245.38 period_ns=8
            setup_slack_ns=0.1735 hold_slack_ns=0.062389
   SIGNOFF PASS sbr-125: 29 passed

.. list-table::
   :header-rows: 1

   * - Figure (S25)
     - ss
     - tt
     - ff
   * - Setup, functional mode (ns)
     - +0.174
     - +2.131
     - +2.571
   * - Hold, functional mode (ns)
     - +0.234
     - +0.143
     - +0.062
   * - Setup, shift mode (ns)
     - +17.062
     - +18.131
     - +18.571
   * - Hold, shift mode (ns)
     - +0.234
     - +0.143
     - +0.062
   * - Recovery / removal of the resets (ns)
     - +1.94 / +0.376
     - +2.858 / +0.143
     - +3.261 / +0.105

Other S25 figures: power 245.4 mW at tt on the workload, IR drop 0.74% on VPWR
(13.2 mV) and 0.66% on VGND, DRC 0 (236 rules), LVS clean (122,965 instances),
antennas clean, router clean, clock skew 0.469 ns within pix_clk and port skew
0.162 ns, 61,604 placed cells (49,386 from synthesis), cell area 0.653 mm2, die
3.874 mm2 at 83.4% with the macros. The project's own checks on G10: floorplan
check 32 of 32 (spare reach 276.6 um, 43 complete groups); equivalence of the
routed netlist with the RTL at the grade's parameters EQUIVALENT; scan shift
through all eight chains; clock report 4 of 4; flow gate 5 passed with setup
(-0.044 ns in the flow's extraction) and overflow open in ``signoff/pending``;
hand-off built and its resolved SDC within 1 ps of the table.

Interface slack of G10 from ``make handoff-g125`` (``interface_slack_g125.txt``):

.. code-block:: text

   port group        ss setup   ss hold  ff setup   ff hold
   pix_in_*             1.117     0.687     3.159     0.186
   pix_rst_n            1.904     0.842     3.252     0.274
   rep_out_*            1.085     0.863     2.965     0.251
   s_axi_* inputs       3.278     0.450     5.489     0.113
   s_axi_* outputs      3.449     0.912     5.581     0.274
   cfg_rst_n           10.393     0.437    11.462     0.122

Sign-off S30
------------

``make signoff-125`` on G13, commit ``ae0e08c`` (``signoff run signoff/sbr_125.toml
--record``, 46 minutes, and then the project's own checks), beside the layouts and
sign-offs of a ``make signoff`` in a clean checkout. G13 was laid out with the
hook file before its comment took the G12 and G13 figures; the own checks laid it
out again from the committed file, and the final DEF came out the same, byte for
byte. Verdict SIGNOFF PASS, 29
checks passed, none failed; ``frozen``, ``rebuilt``, ``levels``, ``faults`` and
``record`` do not apply.

.. list-table::
   :header-rows: 1

   * - Figure (S30)
     - ss
     - tt
     - ff
   * - Setup, functional mode (ns)
     - +0.176
     - +2.131
     - +2.571
   * - Hold, functional mode (ns)
     - +0.224
     - +0.143
     - +0.062
   * - Setup, shift mode (ns)
     - +17.062
     - +18.131
     - +18.571
   * - Hold, shift mode (ns)
     - +0.224
     - +0.143
     - +0.062
   * - Recovery / removal of the resets (ns)
     - +1.940 / +0.376
     - +2.858 / +0.143
     - +3.261 / +0.105

Other S30 figures: power 245.4 mW at tt on the workload, IR drop 0.74% on VPWR
(13.2 mV) and 0.66% on VGND (11.9 mV), DRC 0, LVS clean (122,964 instances),
antennas clean, router clean, clock skew 0.477 ns within pix_clk and port skew
0.164 ns, clock pin slew 120.6 ps at tt, 61,642 placed cells (49,386 from
synthesis), cell area 0.654 mm2, die 3.874 mm2 at 83.4% with the macros. Against
S25 on G10, setup at ss rose from +0.1735 to +0.1763 ns and hold at ss fell from
+0.234 to +0.224 ns; hold at ff stayed at +0.062 ns. The project's own checks on
G13: floorplan check 32 of 32; equivalence of the routed netlist with the RTL at
the grade's parameters EQUIVALENT; scan shift through all eight chains; four-state
reset check; SDC drift check; clock report 4 of 4 (pix_clk spread 0.468 ns at ss
and 0.226 ns at ff, cfg_clk's mean arrival 0.203 ns and 0.153 ns ahead of
pix_clk's); flow gate 6 passed with the overflow open in ``signoff/pending``.

Run S31, the grade's sign-off in the release 1.4 run (``make signoff`` in a clean
checkout of commit ``ae0e08c``), rebuilt G13 with the same final DEF (SHA-256
beginning ``e0f7d72f``) and gave SIGNOFF PASS with the same figures as S30; its
own checks and hand-off passed as well (``excerpts/signoff_sbr-125.txt``).

Interface slack of G13 from ``make handoff-g125`` (``interface_slack_g125.txt``;
its resolved SDC is within 1 ps of the table in the plain session):

.. code-block:: text

   port group        ss setup   ss hold  ff setup   ff hold
   pix_in_*             1.117     0.687     3.156     0.186
   pix_rst_n            1.904     0.842     3.252     0.274
   rep_out_*            1.082     0.862     2.965     0.251
   s_axi_* inputs       3.278     0.450     5.489     0.113
   s_axi_* outputs      3.449     0.912     5.581     0.274
   cfg_rst_n           10.393     0.437    11.462     0.122

Sign-off S35
------------

Before the release run, run S39 (numbered after the release's runs), ``signoff
run signoff/sbr_125.toml --only slack,electrical`` on G14 in the project's own
checkout, passed both checks (setup +0.420 ns at ss, hold +0.074 ns at ff); it
decided that G14 went into the release.

Run S35, the grade's sign-off in the release 1.5 run (``make signoff`` in a clean
checkout of commit ``cbb0ced``, 130 minutes for the four levels), on layout G14
(final DEF SHA-256 beginning ``4cbf8e39``, the same as the layout runs at four
and seven threads). Verdict SIGNOFF PASS, 28 checks passed, none failed;
``lock`` (the locked copies lie outside that checkout), ``frozen``, ``rebuilt``,
``levels``, ``faults`` and ``record`` do not apply (``excerpts/signoff_sbr-125.txt``).

.. list-table::
   :header-rows: 1

   * - Figure (S35)
     - ss
     - tt
     - ff
   * - Setup, functional mode (ns)
     - +0.420
     - +2.301
     - +2.814
   * - Hold, functional mode (ns)
     - +0.284
     - +0.131
     - +0.074
   * - Setup, shift mode (ns)
     - +17.781
     - +18.519
     - +18.814
   * - Hold, shift mode (ns)
     - +0.284
     - +0.131
     - +0.074
   * - Recovery / removal of the resets (ns)
     - +2.036 / +0.363
     - +2.926 / +0.150
     - +3.314 / +0.108

The worst setup path at ss is lane 2's merge stage 6 to 7
(``difference_s6[19]`` to ``partial_low_s7[41]``). Other S35 figures: power
243.2 mW at tt on the workload, IR drop 0.72% on VPWR (13.0 mV) and 0.66% on
VGND (11.9 mV), DRC 0 (236 rules), LVS clean (123,273 instances), antennas
clean, router clean, clock skew 0.331 ns within pix_clk and port skew 0.188 ns,
clock pin slew 115.3 ps at tt, 59,393 placed cells (49,386 from synthesis), cell
area 0.643 mm2, die 3.874 mm2 at 83.1% with the macros. Against S30 on G13, setup
at ss rose from +0.176 to +0.420 ns, hold at ff from +0.062 to +0.074 ns, power
fell from 245.4 to 243.2 mW and the placed cells from 61,642 to 59,393. The
project's own checks on G14 in the same run: floorplan check 32 of 32 (spare
reach 277.8 um, 43 complete groups); equivalence of the routed netlist with the
RTL at the grade's parameters EQUIVALENT; scan shift through all eight chains;
four-state reset check; SDC drift check; clock report 4 of 4; flow gate 6 passed
with the overflow open in ``signoff/pending``; hand-off built, its resolved SDC
within 1 ps of the table.

Interface slack of G14 from the hand-off (``interface_slack_g125.txt``):

.. code-block:: text

   port group        ss setup   ss hold  ff setup   ff hold
   pix_in_*             1.392     0.526     3.234     0.133
   pix_rst_n            1.988     0.893     3.286     0.300
   rep_out_*            1.144     0.936     3.061     0.334
   s_axi_* inputs       3.139     0.493     5.520     0.096
   s_axi_* outputs      3.308     0.937     5.526     0.286
   cfg_rst_n           10.572     0.402    11.526     0.112

Trial of revision A1's fix
--------------------------

``make trial-a1-125`` maps revision A1's change onto a copy of the grade's routed
database, in ``build/sbr_125_a1``, and is not released. The change itself is
``eco/reva1/fix.tcl``, the same script as revision A1's; the grade's connect script
(``eco/g125_a1/connect.tcl``) finds the four taps that the grade's synthesis names
differently by their logic function, and picks the corrected repeater planner,
which checks the lane-zone rule against the hop's start and prefers a hop after
which the target lies within the new repeater's reach. With revision A1's planner,
lane 0 hopped from the south strip into the centre strip and took the buffer that
lane 1 needed, and connect stopped (``runs/reva1-fix.rst`` lists the weakness).

Run M1 (commit ``d22f227``, layout G10). Connect passed: 51 spare cells, 86 nets
changed, every new path +1.225 ns of setup or more at ss and +0.197 ns of hold or
more at ff on placement estimates. The routing stage then stopped on
``spare_centre_07_inv_1/Y``: net4409 runs met1, met2 and two via1 cuts straight over
that output pin, and since the net also has met4 wiring the routing stage may not
release it, so the router found no access point (DRT-0073).

Run M2 (commit ``c1fb01c``, layout G10). Two changes to the corrected planner,
each at M1's cause:

* Spares whose output pin the held, unreleasable wiring shuts in count as taken.
  The check walks every wired net; a net with wire on met4 or above, or a clock
  net, counts, and its li1, mcon, met1 and via1 shapes, widened by met1's spacing
  of 0.14 um, cover stretches of each spare output pin. A pin with no free stretch
  of 0.29 um (a contact's met1 pad) is shut in. Nine spares were, among them
  ``spare_centre_07_inv_1``. A first form that counted any overlap took 29 spares
  and left no centre group complete for the sticky register.
* With ``spare_centre_07``'s inverter pair gone, lane 2's event took that group's
  buffer and lane 3's event then found no repeater within 600 um of
  ``spare_centre_08``. The corrected planner now takes every lane's gates first and
  then carries the events longest first: lane 3 (4 buffers, through
  ``spare_centre_11``, ``_09``, ``_07``), lane 0 (through the south strip and lane
  zone 1), lane 2 (``spare_lane2_00``, ``_02``, ``spare_centre_06``), lane 1.

Revision A1's mode of the same script (``fix_planner revision_a1``) does neither,
and its connect stage writes the same DEF, netlist, patch list and new-path
figures as release 1.3's, byte for byte (checked on a copy of the release's
revision A1 start database).

M2 connected (50 spare cells, 86 nets changed, new paths +1.225 ns or more at ss
on placement estimates) and routed: the routing stage released 164 held nets
beside the spare outputs and 334 more in three rounds at its violations, and ended
with no violation. The final stage found 0 DRC violations, 0 antenna violations, 0
unrouted nets, no cell moved, added or removed, and the wire comparison with G10
passed (514 nets rerouted, met4 and via3 only removed: 59 and 36 shapes of the
changed nets' old wiring). It then stopped on the SDC's limits: 75 slew and 16
capacitance violations on the flow's extraction. Timing on the flow's extraction:

.. code-block:: text

   endpoint                                 setup ss (estimate)   hold ff
   spare_centre_05_flop_0/D (sticky bit)     -0.681  (+2.529)      0.449
   spare_south_00_flop_0/D (lane 0 event)    +2.109  (+3.154)      0.140
   spare_lane1_00_flop_0/D                   +2.046  (+3.101)      0.255
   spare_lane2_00_flop_0/D                   +1.567  (+2.632)      0.303
   spare_lane3_00_flop_0/D                   +1.245  (+2.242)      0.237
   spare_regs_00_flop_0/D (clear)            +1.802  (+1.984)      0.326
   u_regs.u_pixel.read_data[3]/D             +0.505  (+1.225)      0.564

   whole layout: 111 setup endpoints fail at ss, worst -2.337 ns, TNS -109.844 ns;
   no hold endpoint fails at ff, worst +0.056 ns (G10 on the same extraction:
   worst -0.044 ns, one endpoint)

Cause, read from the routed wires: the centre strip's horizontal tracks on met1
and met3 are full (the grade's global route overflows there, up to two tracks a
gcell), and with met4 held the changed nets cannot climb over them.
``saturated_event3_far_r3``, the 594 um hop from ``spare_centre_09`` to
``spare_centre_07``, routed as 2.6 mm of met1 and met2 round the strip through the
input band (0.466 pF, 1.95 ns of slew at ss): the buffers on either end of that
hop take 1.62 and 2.33 ns, most of the 3.2 ns that the sticky register's path lost
against its estimate. The released held nets detour the same way:
``gen_lane[2].u_lane.u_reconstruct.long_s3[24]``, released beside a spare output,
came back with 0.481 pF and 3.7 ns of slew, and lane 2's ``deviation_s4``
endpoints behind it fail by up to 2.337 ns.

Run M3 (commit ``ae0e08c``, layout G13, the grade's present layout). Connect
picked the same 50 cells as on G10, with 12 spares shut in (three more in
``spare_south_04``), and the new paths read as on G10 on placement estimates
(+1.225 ns or more at ss, +0.197 ns or more at ff). The routing stage released
161 held nets beside the spare outputs and 20 more in four rounds, and then
stopped with two met2 shorts between ``saturated_event1_far_r2`` and net5723 at
x = 1,249 to 1,265 um, y = 481 to 496 um (lane zone 1 below the register block),
and three changed nets over the antenna rules. net5723 has met4 wiring, so the
stage may not release it. M3 has no routed timing.

Run M4 (commit ``cbb0ced``, layout G14, the grade's present layout, ``make
trial-a1-125`` at eight threads). Connect stopped before any wire was changed:
10 spares were shut in by held wiring (among them the flop of
``spare_centre_05``, the sticky register's group on G10 and G13), the sticky
register went to another centre group, and the bit's connection to the read data
register, which G14's placement put in lane zone 1 at (1,154, 425) um, found no
group with a free repeater within 300 um that brings it 100 um nearer and keeps the
lane-zone rule (``no repeater on the way to (1154, 425) for saturated_far``). M4
has no new paths and no routed timing.

So the grade's spares give the fix its cells, but a metal fix on met1 to met3
with met4 held does not fit the grade's routed layout: on G10 it routed but
detoured round the full centre strip and missed timing, on G13 it did not
route, and on G14 the planner found no repeater chain to the read register. The trial stays unreleased with these figures. What would be tried next: a planner that
costs each hop by the global route's free tracks along it (the south strip carried
lane 0's event at +2.109 ns), and in the grade's floorplan, horizontal tracks left
free in the centre strip for fixes.

Not run
-------

G1's own build is gone; its figures above are as read at the time, and G11 is
the first layout rebuilt from committed files, through placement only.
The trial of revision A1's fix had no sign-off run and no hand-off views; it
misses timing on the flow's extraction on G10, does not route on G13 and does not
connect on G14 (above), and is not released.
