Revision A: hold repair by endpoint class
=========================================

Layout L6 carried 4,505 hold cells: 1,284 from the clock tree stage and 3,221 from
the global route stage. ``make hold-classes`` (``flow/hold_classes.tcl``) follows
each hold cell of a stage to the endpoint that it delays and sorts it into six
classes. It also counts, with that stage's own hold cells taken out again, the
endpoints under the stage's margin before its repair. It was seen to fail on a
stage database without hold repair and on a missing database.

Causes
------

The global route stage did not need its cells. With them removed, no endpoint was
under that stage's 0.05 ns margin (the worst was at +0.051 ns), yet the repair
added 3,215 cells: the router's hold repair also pads endpoints that already meet
the margin. On that database it added 3,149 cells at 0.05 ns and none when told to
pad only the endpoints that miss it, which the flow now does (``tools/``).

At the clock tree, 548 shift paths were under the 0.1 ns margin, all at ff, and
527 of them crossed from one clock-gate domain to another. The two flops of such a
path share only the clock root, so the derates of both branches count in full. The
old stitch crossed domains 1,740 times over the seven ``pix_clk`` chains. The stitch
now walks one clock-gate domain whole before the nearest next one, which leaves 27
crossings. The stitch wire grows from 184 to 247 mm, while the routed wire length
hardly changes.

The pixel inputs are not fixed. Their budget has a minimum input delay of 0.0 ns
from the mean clock arrival, and the input registers are clocked later than the
mean (2.07 ns against 1.955 ns at ff in L6), so data launched at the mean meets
hold with no margin. On the released floorplan this lateness is small, and most
of the miss comes from the clock derates (see the pixel inputs below).

Counts
------

Hold cells by class, clock tree stage plus global route stage. The middle column is
the old floorplan with both fixes (a run of the flow at three threads); the right
column is the signed-off layout L7, on the new floorplan.

.. list-table::
   :header-rows: 1

   * - Class
     - L6
     - Old floorplan, both fixes
     - L7
   * - Shift (scan input)
     - 488 + 1,953
     - 28 + 0
     - 28 + 6
   * - Port data
     - 441 + 18
     - 487 + 0
     - 744 + 0
   * - Register data
     - 355 + 1,156
     - 62 + 7
     - 444 + 65
   * - SRAM inputs
     - 0 + 9
     - 5 + 0
     - 3 + 1
   * - Clock-gate enables
     - 0 + 0
     - 0 + 0
     - 0 + 0
   * - Other
     - 0 + 85
     - 0 + 1
     - 1 + 0
   * - Total
     - 1,284 + 3,221 = 4,505
     - 582 + 8 = 590
     - 1,220 + 72 = 1,292
   * - Added after routing
     - 0
     - 0
     - 1,152
   * - All hold cells in the final layout
     - 4,505
     - 590
     - 2,444

In L7 the repair after routing adds 1,152 more. After routing, 5 endpoints were
under its 0.05 ns margin (the worst at +0.041 ns), and the repair padded many that
already met it, as the global route stage did before its fix: the option that
limits it to the missed endpoints was given to the repairs of the clock tree and
global route stages, not to the repair after routing (``tools/pnr_hooks.tcl``).
Its log gives a setup slack of +0.615 ns and a hold slack of +0.041 ns before the
repair, and +0.615 and +0.104 ns after it.

The port data class grows on the new floorplan (744 against 441), with the input
registers spread along a north strip of 38 um. Per class after routing was not
counted.

The old floorplan with both fixes was not signed off.

Repair after routing and the pixel inputs
-----------------------------------------

Two runs of the whole flow on the released floorplan, at four threads, give the
figures below. Run D1 is commit ``bb9f2c3`` and gives L7's hold cell counts and
clock figures. Run D2 adds the missed-only option to the repair after routing
(commit ``98b690d``). Its clock tree and global route stages wrote the same
databases as D1's. Commit ``9c4ce3f`` adds a report of the port registers'
arrivals to the clock tree stage, which then also wrote the same database again.

Repair after routing
~~~~~~~~~~~~~~~~~~~~

The repair after detailed routing now gets the option that pads only the endpoints
under its margin, as the two earlier repairs do (``tools/``). In D2 it found 5
endpoints under 0.05 ns (the worst at +0.041 ns) and inserted 5 hold
buffers instead of 1,152. Setup slack after routing stays at +0.615 ns and hold
slack ends at +0.050 ns, against margins of 0.1 and 0.05 ns. The padding that went
away had also raised the hold slack of the output ports, as the output table shows.

Pixel inputs
~~~~~~~~~~~~

We expected the input registers to be clocked late against the mean arrival, as
in L6 (2.07 against 1.955 ns at ff). On the released floorplan they are not. The
clock tree stage now prints the arrivals right after the tree is built, in ns from
the mean of all 11,382 ``pix_clk`` registers (run of commit ``9c4ce3f``):

.. list-table::
   :header-rows: 1

   * - Registers
     - Corner
     - Mean of all (ns)
     - Mean
     - Min
     - Max
   * - 388 input registers
     - ss
     - 5.479
     - +0.008
     - -0.041
     - +0.069
   * - 160 output registers
     - ss
     - 5.479
     - +0.035
     - -0.031
     - +0.075
   * - 388 input registers
     - ff
     - 2.180
     - +0.015
     - -0.020
     - +0.049
   * - 160 output registers
     - ff
     - 2.180
     - -0.002
     - -0.067
     - +0.065

Every one of the 388 input registers misses hold before the stage's repair, by
0.02 to 0.31 ns, and 375 of them miss it worst at ss. The worst path
(``pix_in_data[57]`` into ``u_input.input_data[57]``, with the stage's hold cells
taken out) splits up as follows. The launch counts from the reference pin's early
arrival and the capture from the register's late arrival, and a port path shares
no clock path with the register, so no common-path credit comes back.

.. list-table::
   :header-rows: 1

   * - Part of the hold slack
     - ss (ns)
     - ff (ns)
   * - Early and late derates of the two clock paths (5% of about 5.5 and 2.2 ns,
       each side)
     - -0.552
     - -0.220
   * - Register clocked after the reference pin
     - -0.053
     - -0.035
   * - Clock uncertainty
     - -0.050
     - -0.050
   * - Library hold time
     - +0.148
     - +0.037
   * - Port and input buffer
     - +0.190
     - +0.069
   * - Slack
     - -0.317
     - -0.199

The derates cause most of the miss. Summed over the 388 input registers, the
shortfall against the stage's 0.1 ns margin is 124.7 ns. With every input register
clocked no later than the mean at both corners it would still be 118.1 ns, so that
fix could save about 5% of the port data cells. Three ways to clock the late input
registers earlier were tried on D1's clock tree stage database, with placement
estimates, and gave no gain, so none was taken through the flow:

* A stronger leaf buffer (``clkbuf_4`` to ``clkbuf_8`` and ``clkbuf_16``) for the
  125 leaves of late input registers. The heavier load slowed the level above, and
  the input registers' mean moved from +0.008 to +0.012 ns at ss.
* A leaf of their own (``clkbuf_4`` or ``clkbuf_8``) beside each of those leaves.
  The mean moved by 0.004 to 0.008 ns at ss and 0.004 to 0.005 ns at ff.
* The late input registers on the net one level up. One stage of the tree is about
  0.33 ns at ss and 0.13 ns at ff, far more than their lateness: their minimum went
  to -0.332 ns at ss, outside the sign-off's window for port registers (2% of
  the period or 300 ps), and the loaded level above put other input registers
  at +0.100 ns.

The 744 port data cells therefore come from the budget itself, a 0.0 ns minimum
input delay at the mean arrival of a 5.5 ns tree with 5% derates, and the clock
tree stage cannot remove them without moving the input registers outside the
sign-off's window.

Counts of D1 and D2
~~~~~~~~~~~~~~~~~~~

Hold cells by class, clock tree stage plus global route stage (``make
hold-classes``), which are the same in both runs:

.. list-table::
   :header-rows: 1

   * - Class
     - D1 and D2
   * - Shift (scan input)
     - 28 + 6
   * - Port data
     - 744 + 0
   * - Register data
     - 444 + 65
   * - SRAM inputs
     - 3 + 1
   * - Clock-gate enables
     - 0 + 0
   * - Other
     - 1 + 0
   * - Total
     - 1,220 + 72 = 1,292

.. list-table::
   :header-rows: 1

   * - Figure
     - D1
     - D2
   * - Hold cells added after routing
     - 1,152
     - 5
   * - All hold cells in the final layout
     - 2,444
     - 1,297
   * - Setup and hold slack at the end of detailed routing
     - +0.615, +0.104
     - +0.615, +0.050
   * - Spread of ``pix_clk`` arrivals, ss and ff (``make clock-report``)
     - 0.287, 0.135
     - 0.289, 0.135
   * - ``cfg_clk`` minus ``pix_clk`` mean arrival, ss and ff
     - +0.109, -0.076
     - +0.119, -0.072
   * - ``rep_out_*`` setup slack, ss and ff
     - +1.211, +3.864
     - +1.211, +3.865
   * - ``rep_out_*`` hold slack, ss and ff
     - +0.663, +0.198
     - +0.372, +0.092
   * - ``pix_in_*`` setup slack, ss and ff
     - +2.134, +4.208
     - +2.136, +4.209
   * - ``pix_in_*`` hold slack, ss and ff
     - +0.571, +0.178
     - +0.572, +0.178
   * - Worst setup and hold slack of the final stage
     - +0.605, +0.112
     - +0.605, +0.056

The port slack comes from the final stage's own parasitics and constraints, not
from the hand-off's extraction, so it reads lower than the interface slack table.
The slack checks of the sign-off alone (``signoff run --only slack``, on D2's
final layout) passed all 48 items, with a setup slack of +0.710 ns at ss and a
hold slack of +0.045 ns at ff, against +0.710 and +0.077 ns in run S10. The worst
hold path runs from ``u_row_buffer.u_long0.read_data[7]`` to
``gen_lane[0].u_lane.long_s1[7]``.

Not checked
-----------

The classes of the 5 cells added after routing in D2 were not counted. The clock
pin slew at tt was not measured again (the tree is the same as D1's). D2 was not
signed off as a whole.

Layout A14 at the outline
-------------------------

Layout A14 (``runs/reva-area.rst``) carries both changes: the missed-only option
for the repair after routing and the stitch by clock-gate domain. Hold cells by
class from ``make hold-classes``, clock tree stage plus global route stage, with
the cells added after routing counted from the detailed route stage's log:

.. list-table::
   :header-rows: 1

   * - Class
     - L7 (release 1.0)
     - A14
   * - Shift (scan input)
     - 28 + 6
     - 32 + 5
   * - Port data
     - 744 + 0
     - 650 + 0
   * - Register data
     - 444 + 65
     - 344 + 76
   * - SRAM inputs
     - 3 + 1
     - 17 + 0
   * - Clock-gate enables
     - 0 + 0
     - 0 + 0
   * - Other
     - 1 + 0
     - 3 + 0
   * - Added after routing
     - 1,152
     - 13
   * - All hold cells in the final layout
     - 2,444
     - 1,140

After routing, 12 endpoints were under the 0.05 ns margin and the repair added 13
cells. At the clock tree stage the input registers sat +0.023 ns (ss) and +0.019 ns
(ff) from the mean arrival on average, as on the released floorplan, so the port
data class has the cause given above, the derates on a port path, and stays. The
worst endpoint of the other class is the set pin of the ``cfg_clk`` reset
synchronizer.
