Implementation plan
===================

The saturation and blooming repair unit sits between the sensor readout front end
(north) and the depth engine (south) of a 1-megapixel indirect time-of-flight SoC.
It takes four pixels a cycle at 110 MHz, each with four 12-bit correlation samples
of a long and a short exposure, and returns four repaired pixels a cycle with four
16-bit samples and four status bits. What the ports and registers do is specified
in :doc:`interface`. This page says how the block is built: units, pipeline,
clocking, floorplan and the checks that hold it together.

The design is one flat level, ``sbr``, with 13 SRAM macros. The layout is built
at ``LANES`` = 4, where a row of 1,024 pixels is 256 beats and one row arrives
every 256 cycles when the input runs without gaps. The RTL also builds at two
lanes, with each row split over the same macros (see Two lanes).

Data flow
---------

We work one row behind the input. While row r+1 streams in, row r is read back
from the row buffers and repaired, with the clip flags of rows r-1, r and r+1 for
its 3x3 bloom window.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Job
   * - Input alignment
     - ``sbr_input``, ``sbr_sequencer``
     - Input registers, row and column counters, framing rules and errors,
       incoming clip flags, read-before-write schedule, last-row flush, bloom
       window
   * - Row buffers
     - ``sbr_row_buffer``, ``sbr_sram``
     - LONG0 to 5, SHORT0 to 5 and CLIP, read data registered at each macro
   * - Settings issue
     - ``sbr_issue_settings``
     - The settings of the frame whose first beat is issued, and the weight-table
       stream into the lanes
   * - Lanes (four)
     - ``sbr_lane``, ``sbr_clip_detect``, ``sbr_reconstruct``,
       ``sbr_consistency``, ``sbr_merge``
     - Clip flags, short-exposure scaling, reconstruction, consistency sum,
       weight lookup and blend, status
   * - Row context
     - ``sbr_row_context``
     - Bloom flags from the window, motion hysteresis across lanes
   * - Registers
     - ``sbr_regs``, ``sbr_regs_pixel``
     - AXI4-Lite slave and configuration on ``cfg_clk``. Commit, sticky status,
       counters and snapshots on ``pix_clk``
   * - Wrappers
     - ``sbr_reset_sync``, ``sbr_clock_gate``
     - Reset synchronizers and the lanes' clock gates (``sdlclkp``)

Input alignment holds beat c until beat c+1 of the same row has arrived or the row
has ended. The step that issues beat c reads CLIP word c+1 and LONG and SHORT word
c, and the write of row r+1 at column c follows two cycles later (CLIP three). So
the two ports of a macro never meet on one address, and a beat enters the lanes
with its whole window. At the end of a frame the last row is flushed at one beat a
cycle with no row below.

Lane pipeline
-------------

At the slow corner a full adder or a 4-input mux takes about 1.2 ns, so a stage
holds about five such levels within the 9.09 ns period less 0.3 ns of uncertainty.
A lane has nine stages, and every stage advances every cycle with a valid bit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - Beat register, bloom flag, clip level and ratio copies
   * - 2
     - Sample clip compares, rebuild candidates, short sample times the two bytes
       of the ratio
   * - 3
     - Repair code, usable-sample mask, repaired samples, scaled short samples
       clamped to 16 bits
   * - 4
     - Absolute differences, signal levels for the weight index
   * - 5
     - Consistency sum, largest level
   * - 6
     - Threshold compares (sent to the row context), weight lookup
   * - 7
     - Weight times difference, two partial products
   * - 8
     - Blend
   * - 9
     - Output register, joined by the motion flag from the row context

Codes 2 and 3 pass through the blend with a weight of 256, aimed at the scaled
short sample or at 65535, so no late select is needed. The motion hysteresis
m[x] = high[x] | (low[x] & m[x-1]) runs along the row through every lane. The row
context cuts the loop with carry lookahead: it registers the beat's generate and
propagate terms with the carry-in, only carry <= G | (P & carry) closes in one
cycle, and lane k's flag is g[k] | (p[k] & carry-in). The flag returns to the lane
two cycles after the thresholds leave it, in time for stage 9.

Settings travel with the frame. The issue side keeps the settings of the frame
whose first beat it is issuing, and each lane stage that uses a setting copies it
as that beat passes. The weight table has a pending and an active copy in every
lane. The pending copy is loaded over a narrow bus (entry, weight, strobe) by a
32-write stream that starts once the previous frame's first beat has left every
lane's lookup stage, and the active copy takes it as the new frame's first beat
passes the lookup. A frame's first beat comes at least 255 cycles after its start
of frame, and the stream needs at most about 60.

Two lanes
---------

The lane count is the package parameter ``LANES``, which takes the macro
``SBR_LANES`` (4 unless the build defines it as 2). Every difference between the
two sizes is either an expression of ``LANES`` that reduces to the four-lane
logic, or sits in the block ``gen_halves`` of ``sbr_row_buffer``, which exists
only at two lanes. At four lanes synthesis gives the same netlist, byte for byte,
as before the two-lane build was added, so the layout and its sign-off stand.

At two lanes a beat carries 96 bits of each exposure, half a row-buffer word, and
a row is 512 beats. We split the row into halves over the same 13 macros:

.. list-table::
   :header-rows: 1

   * - Beat
     - LONG and SHORT
     - CLIP
   * - c, for c below 256
     - LONG0 to 2 and SHORT0 to 2, word c
     - Word c, byte 0
   * - c + 256
     - LONG3 to 5 and SHORT3 to 5, word c
     - Word c, byte 1

Both halves are written with the same data, and only the half of the beat is
enabled. The read data of the half that was read is chosen after the capture
registers by the address's top bit, which follows the read through two registers.
A CLIP write enables only its own byte through the macro's byte mask. Neighbouring
beats never share a word, so the read of beat c+1 cannot meet the write of beat c
on one word, which is the case of DR-2.

The halves bring one meeting of the two ports that four lanes does not have. When
a frame ends, the flush of its last row reads CLIP word c for beat c + 256 while
the next frame's first row may write beat c into byte 0 of the same word. For
example, a frame that ends early 254 beats into a row, followed at once by a frame
with no gaps, puts the two in the same cycle for every word of the second half.
The macro leaves such a read undefined. So at two lanes the row buffer holds back a
CLIP write that meets the read of its own word and issues it in a later cycle,
before the next incoming write. A write waits at most two cycles, and no other
read of its word comes that soon, since the two beats of a word are 256 beats
apart. The flush still reads every byte before the next frame overwrites it. Two
assertions check that no write is lost and that the macro never sees a read and a
write of one word in a cycle.

The rest is the four-lane design with two lanes: a 192-bit input and a 136-bit
output, a four-column bloom window, and a carry lookahead over two lanes. The
cell counts by unit at both sizes are in the run record Synthesis and sizing.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Registers
   * - ``pix_clk``
     - 9.09 ns (110 MHz)
     - West edge
     - Pixel path, row buffers, commit, status, counters
   * - ``cfg_clk``
     - 18.18 ns (55 MHz)
     - West edge, divided by two from the source of ``pix_clk`` outside the block
     - AXI4-Lite slave and configuration registers

The clocks are synchronous with aligned rising edges, so paths between them are
ordinary timed paths (the tightest edge pair is 9.09 ns) and need no synchronizer.
The pixel side knows the ``cfg_clk`` phase from a toggle register on ``cfg_clk``.
Every command from ``cfg_clk`` to ``pix_clk`` acts in exactly one ``pix_clk``
cycle, and every signal back is a level held for at least two ``pix_clk`` cycles.

The ``pix_clk`` tree spans the die and the ``cfg_clk`` tree only the configuration
registers at the west end, so ``cfg_clk`` would arrive about 2.8 ns early at the
slow corner and every configuration path into the lanes would need hold repair.
The clock tree stage measures one pair of each of two delay cells, chooses the
count of each that brings both corners closest, and inserts them at the ``cfg_clk``
root. In the signed-off layout that is three ``clkdlybuf4s50`` cells, and at
sign-off the mean arrivals at the port registers differ by 0.090 ns at ss and
0.051 ns at ff (run S8). The tree builder is bounded to 0.45 ns of skew and 0.2 ns
of sink slew at ss. It builds the ``pix_clk`` tree itself from the west pin, not
as the hand-built trunk and spine that the plan first described, and the skew
within ``pix_clk`` is 0.33 ns at sign-off. A trial of the trunk and spine saved
0.36 ns of insertion delay but left more clock pins over the 150 ps slew limit at
typical, with half again as many tree cells and 68 copies of the lane clock gates,
so it was not adopted (``runs/reva-clock-trunk.rst``).

Each reset enters a two-flop synchronizer, which alone has an asynchronous clear.
Its output is a synchronous reset for the rest of its domain.

There are two timing modes. In ``func``, ``scan_en`` and ``scan_mode`` are 0. In
``shift``, both are 1 and both clock ports carry the 25 MHz shift clock. Full scan
replaces every flip-flop with its scan twin after the floorplan, and the chains are
stitched by location after the first global placement: seven chains on ``pix_clk``
and one on ``cfg_clk``.

Floorplan
---------

The outline is about 3.5:1, long side east to west, between the readout above and
the depth engine below. The figures are those of the floorplan stage
(``flow/floorplan.tcl``), which derives them from the macro size and the
synthesized cell area.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Die
     - 4,220.0 by 1,218.6 um (3.46:1)
   * - Core
     - 4,199.8 by 1,196.8 um, 5.03 mm2
   * - Macros
     - 13 of 479.78 by 397.5 um, 2.48 mm2
   * - North row
     - LONG0, LONG1, LONG2, CLIP, LONG3, LONG4, LONG5, flipped (MX), 130 um
       channels, 30 um routing gaps at both ends
   * - South row
     - SHORT0 to SHORT5, upright, 90 um channels, centred
   * - Bands, north to south
     - 27 um input strip, 397.5 um macro row, 258 um centre strip, 397.5 um
       macro row, 117 um south strip with a 90 um output corridor (79 um under
       a hard blockage between two open repeater rows on each side)

The north row fixes the width: seven macros, six channels and the two routing
gaps beside LONG0 and LONG5, whose side pins face the core edge. Those gaps lie
under hard placement blockages. The macros' top edges sit 0.8 um above a multiple
of 6.9 um, where the router reaches their pins cleanly, which moves the north row
3 um up from the planned 30 um input strip. The centre strip is the height that the lanes'
wiring along the die needs (at 200 um it overflowed in global routing).

The output corridor runs along the whole south edge under a hard placement
blockage, with two rows open for repeaters on each side. Each lane's output
registers sit where the lane meets it: lanes 0 and 3 in the end zones beside the
south row, lanes 1 and 2 at the mouths of the south channels nearest them. In
revision A the bus runs west to pins spread over the west third of the south edge.
In revision B the same corridor carries it east, so no register moves.

Soft placement blockages cover the south channels above their mouths, so that the
placer leaves them to the wires that run down to the south strip (without them,
global routing kept 509 tracks of overflow there). Soft blockages 60 um square
also sit on the top corners of the south macros, where a gcell is partly macro and
holds few tracks, and global routing keeps only 10, 15, 5 and 15% of met1 to met4
for the detailed router. With both, global routing ends with no overflow
(``runs/reva-routing.rst``). The register unit is not fenced.
In the west end zone, where the plan first put it, its 2,283 nets to the lanes
could not pass the SHORT0 and SHORT1 area, so the placer puts it near the settings'
readers, about 1.5 to 1.9 mm from the west edge.

Pins: the pixel input along the whole north edge, lane-major with lane 0 at the
west end; the repaired output on the south edge; AXI4-Lite, clocks, resets and
scan on the west edge. The write drivers of each macro are held in the strip that
its port 0 faces, so each write bus stays local.

The starting utilization by the plan's measure (cell area with scan flops over the
core less macros and hard blockages) is 24.6%, not the 55% asked for. The
synthesized design has 44,000 cells (0.54 mm2 with scan flops) where about 80,000
were expected, and the two macro rows with their channels fix the outline, so the
free area cannot shrink to suit. This stands open in ``signoff/pending``.

Signals route on met1 to met4. The grid has met4 straps (1.6 um every 54.28 um)
over the cells and met5 straps (8 um every 60 um) across the whole die, fed at both
die edges of every met5 strap. The SRAM rings on met4 join the met5 straps that
cross them.

Revision B
----------

Revision B moves ``rep_out_*`` to the east third of the south edge in the same
order and raises the pixel input delay to 4.5 ns and the output delay to 4.1 ns.
It is a scripted ECO on revision A's routed database (``eco/``): clock cells and
nets, flops and macros stay as they are, and at most 3% of cells are added, resized
or moved. The input registers take the pins with no logic in front of them, so the
0.9 ns of extra input delay comes out of the slack that revision A leaves there.

Verification
------------

A bit-exact reference model in Python (``model/``) writes the stimulus and the
expected output of twelve bench runs into ``tests/cases``. The self-checking
testbench (``tb/sbr_tb.sv``) replays them and compares every output beat, every
AXI response and every register read. The workload run measures the throughput
(``FIGURE row_cycles``). The model also writes eight two-lane runs into
``tests/cases/l2``, which ``make bench-l2`` replays in the simulator with the RTL
and testbench built at two lanes. Sign-off is ``signoff run signoff/sbr.toml``, and revision
B has its own configuration, ``signoff/sbr_revb.toml``.
