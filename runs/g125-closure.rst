125 MHz grade: closure runs G1 to G6 and sign-off S24
=====================================================

The grade runs revision A's design with pix_clk at 8.0 ns and cfg_clk at
16.0 ns on revision A's outline, pins and macro rows. Its best layout, G4,
misses setup at ss by 0.147 ns on 13 endpoints in sign-off (S24); every other
sign-off check passes. The grade is not signed off.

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

Not run
-------

The trial mapping of revision A1's change onto G4 was not run. The first
layout's bins were not rebuilt on this machine. ``make handoff`` was not run
on the grade, so its interface slack table and views do not exist yet; the
recovery and crossing rows above stand in for them. Scan shift through all
eight chains of G4 (``make scan-sim-125``) passed.
