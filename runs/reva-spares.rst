Revision A with spare cells (A17, A18)
======================================

Revision A's layout was made again with the spare cell groups of the plan
(``flow/spares.tcl``, commit ``610d60a`` and the tie-net rename after it). The
floorplan, the outline and every other setting are those of A14.

A17: spare groups
-----------------

The flow adds 42 groups after the first global placement: 8 in the input strip, 12
in the centre strip, 8 in the south strip, 3 in each lane zone and 2 in the register
block, 590 cells in all. Each group is legalized where it is put and then stays
fixed. The first trial named each group's tie net after its tie cell, which the
sign-off command's netlist reader refuses (a cell and a wire of one name), so the
net became ``spare_<band>_<NN>_low``. The layout is the same with either name.

.. list-table::
   :header-rows: 1

   * - Figure
     - A14
     - A17
   * - Placed cells (without fill and taps)
     - 56,500
     - 57,417
   * - Utilization, plan's measure
     - 57.4%
     - 57.8%
   * - Setup after the clock tree, flow estimate
     - +1.079
     - +0.902
   * - First global route overflow
     - 3
     - 2
   * - Overflow after repair
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Final setup / hold, flow extraction
     - +0.101 / +0.054
     - +0.310 / +0.067
   * - Clock report, ``cfg_clk`` minus ``pix_clk`` at ss / ff
     - +0.044 / -0.051
     - +0.060 / -0.044

The floorplan check on the placed layout::

    PASS  spare_groups    input 8/8 centre 12/12 south 8/8 lane0 3/3 lane1 3/3 lane2 3/3 lane3 3/3 regs 2/2
    PASS  spare_share     590 of 52128 cells, 1.13%
    PASS  spare_reach     280.0 um from gen_lane[3].u_lane.bloom_stage[1]$_SDFF_PP0_ to spare_south_03, 11847 registers, 42 complete groups
    PASS  spare_flops     44 flops, 0 not in a chain, 0 not clocked from their port through buffers, inverters and clock gates (up to 0 stages)

Each of the four spare items was seen to fail once on a broken copy of the DEF: one
centre group removed (``spare_groups`` centre 11/12, and ``spare_reach`` 362.5 um),
one buffer swapped for a smaller one (``spare_groups`` lane2 2/3), all centre groups
removed (``spare_reach`` 713.9 um), 39,691 extra logic cells (``spare_share``
0.64%), and one spare flop's clock moved to ``cfg_clk`` (``spare_flops``).

The remaining first-route overflow of two tracks sits at the same two corners as in
A14 and stays on the pending list.

A18: read registers of the end macros in the end zones
------------------------------------------------------

The overflow at the outer top corners of SHORT0 and SHORT5 was tried once more with
the change that the last closing note named: the 32 read registers of each end
macro held in a region of ten rows at the top of its end lane zone, so that the
read bus turns into the zone at the registers. Run on A17's settings in a separate
build.

.. list-table::
   :header-rows: 1

   * - Figure
     - A17
     - A18
   * - First global route overflow
     - 2
     - 111
   * - Overflow after repair
     - 0
     - 152
   * - Tightest gcell, first route
     - 120% at (579.6, 455.4)
     - 127% at (1366.2, 579.6)
   * - Final setup / hold
     - +0.310 / +0.067
     - +0.085 / +0.060

The 64 registers pull their fan-out towards the die's ends, and the centre strip
crowds (9.9% of the die above 100% after the first route, against 6.8%). Not
adopted. The change stays out of the flow.

A19 to A22: one SRAM output over its capacitance limit
------------------------------------------------------

Sign-off of A17 (run S16, stopped after the timing checks) failed one electrical
item::

    FAIL  electrical   17 of 19 items passed, 175 s
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_row_buffer.u_short4.u_macro/dout1[22] 27.67 fF (at most 27.56)

The flow's own final check had left that net under the limit. Four fixes were
tried:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - First route overflow
     - After repair
     - Final setup / hold
   * - A19
     - Electrical repair at placement and global route to 95% of every pin's
       capacitance limit
     - 9
     - 22
     - +0.118 / +0.058
   * - A20
     - The SRAM outputs alone held to 95% of their limit in every stage
     - 15
     - 25
     - +0.136 / +0.055
   * - A21
     - A17's placement and routes, and the SRAM outputs held to 95% only in the
       repair on extracted wires after detailed routing
     - 2
     - 0
     - +0.310 / +0.067
   * - A22
     - As A21, at 80% of the limit
     - 2
     - 0
     - +0.310 / +0.067

A19 and A20 add buffers early, and the placement that follows crowds the global
route more than A17's did, so neither was taken further. A21 left the net as it was,
and its sign-off (run S17, stopped) failed the same item at the same 27.67 fF. The
flow's extraction puts that net at 23.0 fF (21.4 fF of wire and 1.6 fF of pin for
about 120 um), so sign-off reads a routed net about a fifth heavier at ss, not the
fraction of a percent that we had assumed. A22 holds the SRAM outputs to 22.0 fF in
the repair after routing, which found six of them over and buffered them as an ECO
on the routed database (``flow/detail_route.tcl``). A22 is the new base of revision
A.
