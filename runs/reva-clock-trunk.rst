Revision A: hand-built pix_clk trunk and spine (T1, not adopted)
================================================================

The plan describes ``pix_clk`` as a buffered trunk from the west pin to the middle
of the die and a balanced spine along the long axis. The flow instead lets the tree
builder build the whole tree from the west pin, bounded to 0.45 ns of skew and
0.2 ns of sink slew. Trial T1 built the plan's structure by script in the clock
tree stage and compared it with the tree builder's tree on the same placement,
the placed database of L4 (commit ``cbad0fa``), through global routing. It was
not routed in detail and not signed off.

What was built
--------------

* Trunk: six ``clkinv_16`` along the middle of the centre strip (y 654 um) from
  the west pin to the die middle. An inverter stage costs about 0.19 ns at ss over
  418 um, where ``clkbuf_16`` took about 0.38 ns.
* Spine: from the middle a symmetric east-west split into 16 taps, with the same
  wire length and an even number of stages on every path. At global route the
  taps arrived within about 0.1 ns of each other (3.34 to 3.45 ns at ss).
* Leaves: each tap drives one leaf per band (input strip, north channels, centre
  strip, south channels, output strip), a ``clkbuf_16`` for the ungated sinks and
  a copy of every lane clock gate that has registers there, 68 copies of the four
  ``sdlclkp`` gates in all. With the four gates left at the middle tap, the gated
  trees spread over 2 to 3 mm and arrived about 3 ns after the ungated registers.
* The tree builder then built the leaves (``-clk_nets``), which it does not
  balance against each other (their latencies came out 0.3 to 2.3 ns apart), so
  the script put a chain of clock buffers ahead of each early leaf until its mean
  arrival at ss met the latest one (491 cells).

Results
-------

Both columns come from the same placed database. Arrivals use placement estimates
at the clock tree stage and global-route estimates at global route. The typical
slew was taken in a separate session with the typical library, on estimated
wires, so it is not the 147 ps that sign-off measured on extracted ones.

.. list-table::
   :header-rows: 1

   * - At global route
     - Tree builder (L4)
     - Trunk and spine (T1)
   * - ``pix_clk`` register spread, ss and ff (ns)
     - 0.361, 0.194
     - 0.347, 0.165
   * - Mean insertion delay, ss and ff (ns)
     - 5.27, 2.11
     - 4.91, 2.05
   * - Worst register or SRAM clock-pin slew, ss (ns)
     - 0.240
     - 0.329
   * - Same at typical, and pins over 150 ps
     - 0.162, 15
     - 0.222, 30
   * - Setup WNS after repair (ns)
     - +0.683
     - +0.420
   * - Hold WNS after repair (ns)
     - +0.083
     - +0.097
   * - Hold buffers, clock tree and global route stages
     - 4,183
     - 1,246
   * - ``pix_clk`` tree cells and area (gate copies not counted)
     - 1,157, 19,993 um2
     - 1,628, 30,726 um2
   * - Global-route overflow, full route and after repair (tracks)
     - 91, 78
     - 89, 83

The trunk saves 0.36 ns of insertion delay at ss and two thirds of the hold
buffers, and the spread is about the same. But the clock-pin slew at typical, the
thinnest sign-off margin of the signed-off layouts, gets worse: repair moves some
input-strip registers 440 to 500 um from the leaf built for them, and some leaves
above LONG0 are fed from buffers that the tree builder put in the centre strip.
A tighter sink slew bound (0.15 ns) left 6 pins over 150 ps at a worst of 216 ps,
with 2,025 tree cells. Holding every ``pix_clk`` register in place after the tree
gave 21 pins over and raised the overflow to 131 tracks. Putting the input-strip
leaf drivers in the strip spread the arrivals over 1.73 ns, because the long tap
wires detour round the macros.

Decision
--------

The tree builder's tree stays. It meets every clock target with margin except the
typical clock-pin slew (147 ps against 150 ps at sign-off run S5), and the trunk
makes that margin worse while adding half again as many tree cells and 68 clock
gate copies. The trunk script is not part of the flow. The plan's clock paragraph
in the specification says what was built and why.
