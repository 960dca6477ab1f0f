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
hold with no margin. Making their clock earlier was not tried.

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
limits it to the missed endpoints is given to the repairs of the clock tree and
global route stages, not to the repair after routing (``tools/pnr_hooks.tcl``)::

    [INFO RCX-0910] Routed: setup slack 0.615, total 0.000, hold slack 0.041, pins at or over limits 0.
    [INFO RSZ-0046] Found 5 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1152 hold buffers.
    [INFO RCX-0933] Kept, with 0 such net(s) left: setup slack 0.615, total 0.000, hold slack 0.104, pins at or over limits 0.

The port data class grows on the new floorplan (744 against 441), with the input
registers spread along a north strip of 38 um. Per class after routing was not
counted.

Not checked
-----------

The classes of the cells added after routing were not counted, the repair after
routing was not tried with the missed-only option, and the old floorplan with both
fixes was not signed off.
