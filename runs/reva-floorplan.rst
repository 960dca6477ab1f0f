Revision A: floorplan bring-up (L1, L2)
=======================================

The first layouts ran on the synthesized netlist of commit ``7566e27`` (44,177
cells, 11,791 flip-flops, 0.46 mm2 before scan). Three floorplan choices failed in
global routing during the bring-up of the flow (L1), each on the netlist above:

* The register unit fenced into the west end zone, as the plan first had it. About
  2,283 nets between the registers and the lanes had to pass the SHORT0 and SHORT1
  area, which offers about 1,700 tracks. The fence was dropped, and the placer now
  puts the register unit near x = 1.5 to 1.9 mm, close to the settings' readers.
* South channels of 70 um overflowed at their mouths. They are 90 um now.
* A centre strip of 200 um overflowed along the lanes' wiring. The floorplan now
  keeps at least 250 um (258 um after the 6.9 um macro grid).

The logs of L1 were not kept, so only the figures above remain.

L2 is the first complete pass, at commit ``e6b0cde``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Notes
   * - Placement (ideal clocks)
     - +0.079
     - +0.055
     -
   * - Clock tree
     - +0.552
     - +0.100
     - 1,236 hold cells; ``cfg_clk`` root: 2 delay cells and 7 buffers
   * - Global route
     - -0.047
     - +0.093
     - overflow 57,942 tracks on the first routes, 509 after repair
   * - Detailed route
     -
     -
     - 1,340 violations in the first pass, 0 at the end
   * - Final (extracted)
     - +0.174
     - +0.083
     - router check 0, antennas 0

The router was started with 509 tracks of overflow left, mostly vertical in the
channel between SHORT0 and SHORT1 (x = 925 to 1,015 um), and it cleared them. Run
L3 removes most of that overflow before detailed routing.

Starting utilization by the plan's measure is 24.6% at the floorplan and 26.1%
after placement. It misses the 55% target because synthesis gives about half the
planned cells, while the macro rows fix the outline.
