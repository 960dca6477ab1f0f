Revision A: soft blockages over the south channels (L3)
=======================================================

L2 left 509 tracks of global-route overflow, 139 of its 285 congested gcell edges
in the channel between SHORT0 and SHORT1 and most of the rest in the other south
channels. The placer had put 563 cells there, 208 of them from lane 1, so the wires
that run down the channels to the south strip had no room.

The floorplan now puts a soft placement blockage over each south channel, from
110 um above the macro row's bottom edge to its top. The lowest 110 um stay open
because the output registers of lanes 1 and 2 sit at the channel mouths. (A first
try that covered the mouths too failed placement: the lane 1 output region was
then 102% full, GPL-0301.)

.. list-table::
   :header-rows: 1

   * - Figure
     - L2 (``e6b0cde``)
     - L3 (``2f0ba29``)
   * - Global-route overflow after repair
     - 509 tracks on 354 edges
     - 101 tracks on 89 edges
   * - Setup WNS, clock tree stage
     - +0.552
     - +0.859
   * - Setup WNS, final, flow extraction
     - +0.174
     - +0.826
   * - Hold WNS, final
     - +0.083
     - +0.089
   * - Router violations at the end
     - 0
     - 0
   * - ``cfg_clk`` minus ``pix_clk`` mean arrival (ss, ff)
     - +0.005, -0.065
     - -0.026, -0.076
   * - Hold cells (clock tree, global route)
     - 1,236, about 2,800
     - 1,386, 2,786

The remaining 101 tracks are spread over the tops of the south channels and the
output register mouths, with no cluster. Most hold cells come from the global
route stage, where the shift paths of the scan chains and the input port paths are
padded with a 0.05 ns margin; they were not reduced.

Cell area by band
-----------------

Standard-cell area of the placed design of L3 (before the clock tree, without
taps), by horizontal band. The free area of a band is its core area less macros
and hard blockages. No density map picture was made.

.. list-table::
   :header-rows: 1

   * - Band
     - Cell area (um2)
     - Free area (mm2)
     - Density
   * - North strip (27 um)
     - 10,516
     - 0.113
     - 9%
   * - North macro row (channels and gaps)
     - 47,756
     - 0.310
     - 15%
   * - Centre strip (258 um)
     - 391,726
     - 1.084
     - 36%
   * - South macro row (channels and end zones)
     - 70,645
     - 0.525
     - 13%
   * - South strip less the corridor
     - 14,752
     - 0.160
     - 9%

Every band stays under the 60% that the plan allows before the tree and repair.
