Revision A at the specification's outline (A10 to A16)
======================================================

Release 1.0 (layout L7) had a die of 4.215 mm2 at 46.2% placed utilization,
because three floorplans at the outline (A1 to A3, ``reva-outline.rst``) failed
global routing by 16,715 tracks or more. Their own records named two causes that
none of them removed: lane logic placed in the input strip, which crossed the north
row about 350 times in A3, and the weight-table load decoder that synthesis shared
across the four lanes, which drew the four tables to the middle of the die in A1.
Measured on the placed DEF, nets with pins on both sides of the north row numbered
1,016 in A3 and 335 in L7, against 1,300 tracks in L7's 60 um channels.

Changes
-------

We removed both causes and sized the outline from a cut budget by function (the
plan, Floorplan). Each lane now registers the weight-table stream and decodes its
own copy (commit ``27f7ff8``), which adds 56 registers. A region over the input
strip holds the input registers, the hold register, both write pipelines, the clip
compares, the north write drivers and the logic that feeds only them during global
placement, and keeps every other cell out. With the row crossed by about 262 nets
by function, the north channels went from 60 to 25 um, and the die height now
follows from the 3.88 mm2 outline at that width. The centre strip takes what is
left: 161.4 um against 182 um in L7.

Every run used the same synthesized netlist (commit ``27f7ff8``, 43,968 cells,
11,847 registers) and the same floorplan, a die of 3,578.8 by 1,082.6 um
(3.874 mm2, 3.31:1). A10 and A11 ran at four threads, A12 to A14 at eight. Overflow
is the global router's count of tracks over capacity after its first full route
and after the full route that follows repair. Slack is in ns, setup at ss and hold
at the worse corner, from the flow's own reports.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Placed utilization
     - Overflow (first, after repair)
     - WNS placement / clock tree
     - Setup / hold after routing
     - cfg_clk minus pix_clk, ss / ff
     - Outcome
   * - A10
     - ``c1e73a0`` without its ``place.tcl`` change
     - 
     - 27,480 left after 100 iterations
     - -0.374 / +1.079
     - 
     - 
     - Stopped in global route
   * - A11
     - ``c1e73a0``
     - 57.4%
     - 1, 0
     - -0.374 / +1.079
     - +0.259 / +0.065
     - +0.360 / +0.061
     - Routed clean, clock report failed
   * - A12
     - ``035a6d8``
     - 57.4%
     - 3, 0
     - -0.374 / +1.079
     - +0.105 / +0.118
     - +0.354 / +0.060
     - Routed clean, clock report failed
   * - A13
     - ``60faa72``
     - 57.4%
     - 1, 3
     - -0.374 / not kept
     - +0.461 / +0.052
     - +0.321 / +0.045
     - Routed clean, clock report failed
   * - A14
     - ``422cae3``
     - 57.4%
     - 3, 0
     - -0.374 / +1.079
     - +0.101 / +0.054
     - +0.044 / -0.051
     - Routed clean, signed off as S12

A10: the port buffers
---------------------

Global route overflowed on met2 and met4 over the whole north row, 27,480 tracks
after its iterations (``GRT-0116``). The congestion map showed the overflow in
columns through the macros themselves, so the demand across the row far exceeded
the channels. On the placed DEF, 1,123 nets crossed the row, 774 of them between
the input pins, the input registers and cells that the count put with them. The
387 input port buffers sat below the north row::

    - input319 sky130_fd_sc_hd__buf_4 + SOURCE TIMING + FIXED ( 54740 628320 ) FS ;

The placement stage moves every port buffer to the core edge beside its pin and
legalizes it there. The input strip's region now filled those rows, and the
legalizer keeps every cell that is not a member out of a region, so it pushed each
buffer to the nearest legal row, 400 um away across the macro row, where it was
then fixed. A port buffer whose place lies in a region now joins that region.

A11: routed at the outline
--------------------------

With the port buffers in the strip, 356 nets crossed the north row, and global
route ended with one track over capacity on one gcell edge after its first full
route and none after repair. The detailed router finished with no violation and no
antenna. The only edge over capacity sat at the top-left corner of SHORT0, where
SHORT0's read data turns down into lane zone 0. The lane zones and the lower half
of the centre strip were the densest parts of the die. The clock report on this
layout (run later) failed: cfg_clk arrived 0.360 ns after pix_clk at ss by mean
arrival at the registers, against 0.3 ns allowed.

A12 and A13: the cfg_clk root delay
-----------------------------------

A12 added the SRAM input pins' real gate area to the run-time LEF (0.6 um2 on
data, address and control pins, 0.222 um2 on the clock pins, from the macro's
netlist in the PDK, in place of 0.06 um2). The antenna repair changed a little, the
placement not at all. The clock report failed as in A11, with cfg_clk 0.354 ns
late at ss.

At the clock tree stage the chain of delay cells at the cfg_clk root had brought
the two mean arrivals within 0.032 ns at ss on estimated wires. We first suspected
timing repair, which moves registers after the chain is chosen, so A13 chose the
chain again after repair. The estimate had not moved (a gap of -0.025 ns), the
same chain came out, and the routed layout was still 0.321 ns apart. Read on one
database, the estimates disagree with the extraction in both directions::

    estimate on placement, ss:      pix_clk 5.206 ns, cfg_clk 5.231 ns
    extracted after routing, ss:    pix_clk 5.110 ns, cfg_clk 5.431 ns

The estimated wires misjudge the long pix_clk tree and the small cfg_clk tree by
different amounts. The estimate after global route was no better (pix_clk
0.58 ns later than extracted at ss). The chain's own delays agreed within 0.05 ns.
A13's change was taken back.

A14: trim on extracted wires
----------------------------

The detailed route stage now extracts the routed layout, reads each chain cell's
delay at both corners, takes out the cells whose removal brings the two mean
arrivals closest, and routes their nets again. In A14 the gap on extracted wires
was 0.416 ns at ss and 0.086 ns at ff, two ``clkbuf_2`` came out, and the final
stage read +0.044 and -0.051 ns. ``make clock-report`` passed 4 of 4, with
pix_clk spread over 0.311 ns at ss and 0.134 ns at ff.

A14 also carries the missed-only option for the hold repair after routing
(``reva-hold.rst``): it found 12 endpoints under 0.05 ns and added 13 cells.

Global route still leaves one track over capacity on each of two gcells (three in
all) after its first full route, at the top outer corners of SHORT0 and SHORT5,
and none after repair. Both corners are where an end macro's read data turns down
into its end lane zone. This stays open in ``signoff/pending``.

A15a, A15b and A16: the corner overflow
---------------------------------------

Three changes aimed at the three tracks left at the end zones' inner corners, each
judged at global route and not adopted. A15a and A15b ran on commit ``64bb937``.
The congestion map of A14 showed the lane zones and the lower half of the centre
strip filled to the placement's target density, the upper half of the strip at
about a third, and the nets through the two hot gcells joining cells packed
against the end macros' sides to cells above those macros.

* A15a lowered the first placement's target density from five to two points above
  the cells' share of the rows, to spread the lanes over the whole strip. Global
  route left 16 tracks over after its first full route and 26 after repair, and
  the setup slack after the clock tree fell from +1.079 to +0.893 ns.
* A15b added soft blockages 60 um wide and 120 um tall on the end zones' inner
  edges below the corner squares, to keep cells off the corner column. Global
  route left 60 and 16 tracks, and hold at global route went to -0.002 ns.

Both spread the overflow rather than removing it. A16 (commit ``fb44f5d`` with the
end pairs moved) tested the other reading of the congestion report: the hot gcell
beside SHORT0 sits next to a gcell that SHORT0's edge cuts to a third of its
tracks, and SHORT5's edge cuts the hot gcell itself. The end pairs were moved away
from the end zones until SHORT0's west edge and SHORT5's east edge lay on lines of
the 6.9 um grid (4.6 um east and 2.3 um west). Global route left 7 tracks after
its first full route and 19 after repair, against 3 and 0, so A14 stands.

Not run or not checked
----------------------

A10's placed utilization was not measured, because its DEF was overwritten by
A11's run. A12 and A13's databases were overwritten by the next run, so their
figures are those printed by the flow and the checks at the time. No attempt was
made beyond A15a, A15b and A16 at the remaining three tracks of first-route
overflow.
