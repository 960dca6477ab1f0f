Clock leaves across the north macro row (A23 to A28)
====================================================

Sign-off of layout A22 (run S18) passed every check but one::

    FAIL  clocks       14 of 16 items passed, 600 s
            fail slew/func/tt_025C_1v80: 314.3 ps (at most 150), u_input.write_short_1[80]$_DFF_P_/CLK; 85 of 11891 pins over

DRC, LVS, antennas, IR drop, equivalence and timing all passed on that layout.

Cause
-----

The slow pins hang on seven leaves of 580 to 720 um of routed wire, against 337 um
at most in A14. Each of them joins sinks on both sides of the north macro row: the
input strip's registers or a north SRAM's ``clk1`` pin on the row's top edge, and
input-path registers under the row's bottom edge, 420 to 450 um lower, with the
leaf's wire running through a 25 um channel on met4. Two things put sinks there.
Setup repair after the tree moved some input-path registers from the input strip
through a channel to the centre strip (``u_input.write_short_1[73]`` from y =
1,047 to 623 um), away from the leaf that the tree had given them. And the tree
builder itself put an SRAM's ``clk1`` pin, whose macro's outline starts at the
row's bottom edge, in a leaf with registers under that edge.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - A23
     - Sink clusters at most 200 um across
     - Leaves of up to 776 um remained, and the overflow after repair rose to 7.
       Not adopted
   * - A24
     - At most 300 um between two cells of the tree
     - A leaf of 579 um remained. Not adopted
   * - A25, A26
     - After setup repair, the sinks on the far side of the row from their leaf's
       buffer move to the nearest leaf wholly on their side, by the cell's outline
     - 11 and 20 pins moved; leaves that crossed the row remained, because later
       repair moved registers again
   * - A27
     - As A26, and every register fixed in place once the tree is built
     - Sign-off's clock check still failed: 454 ps on 57 pins, on a leaf that
       joined a north SRAM's ``clk1`` pin with a register under the row
   * - A28
     - As A27, with the side of a sink taken from its pin, against the row's
       bottom edge
     - The north SRAMs' ``clk1`` pins, which the flipped macros carry on the
       row's bottom edge, counted as north and moved to input-strip leaves,
       which then ran about 450 um of met2 down the channels
   * - A29
     - As A28, with the side taken against the row's middle
     - 4 pins moved, no leaf crosses the row; sign-off's clock, electrical and
       slack checks pass. The equivalence check of revision A1's netlist then
       failed at the CLIP macro's ``din0[5]``: two of the moved pins had gone to
       a leaf behind a lane's clock gate
   * - A30
     - As A29, a sink moving only to a leaf of its own tree (the same clock gate
       or port above the leaf's buffers)
     - 4 pins moved, first global route 3 tracks over and 3 after repair,
       final setup +0.140 ns and hold +0.059 ns

A30 keeps the registers fixed once the tree is built and, after setup repair,
moves each sink that lies across the north macro row from its leaf's buffer to the
nearest leaf of its own tree on its own side (``flow/cts.tcl``). It is the new base
of revision A.
