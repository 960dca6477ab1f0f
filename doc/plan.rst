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
registers, so ``cfg_clk`` would arrive early (0.76 ns at the slow corner in layout
L7, 2.8 ns in L6, where those registers sat closer together) and every
configuration path into the lanes would need hold repair. The clock tree stage
measures one pair each of a long delay cell (``clkdlybuf4s50``) and a small buffer
(``clkbuf_2``), chooses the count of each that brings both corners closest, and
inserts them at the ``cfg_clk`` root. In layout L7 that is five buffers, and the mean arrivals at the registers differ by
+0.109 ns at ss and -0.076 ns at ff (``make clock-report``). The tree builder is
bounded to 0.45 ns of skew and 0.2 ns of sink slew at ss. It builds the ``pix_clk``
tree itself from the west pin, not as the hand-built trunk and spine that the plan
first described; the registers' arrivals spread over 0.287 ns at ss and 0.135 ns at
ff. A trial of the trunk and spine on the earlier floorplan saved 0.36 ns of
insertion delay but left more clock pins over the 150 ps slew limit at typical,
with half again as many tree cells and 68 copies of the lane clock gates, so it was not adopted (``runs/reva-clock-trunk.rst``).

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
(``flow/floorplan.tcl``) of the signed-off layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Die
     - 3,789.0 by 1,112.5 um, 4.22 mm2 (3.41:1)
   * - Core
     - 3,768.8 by 1,090.7 um (401 rows)
   * - Macros
     - 13 of 479.78 by 397.5 um, 2.48 mm2, 6 um halo
   * - North row
     - LONG0, LONG1, LONG2, CLIP, LONG3, LONG4, LONG5, flipped (MX), 60 um
       channels under hard blockages, 25 um routing gaps at both ends
   * - South row
     - SHORT0 to SHORT5, upright, in three pairs with a 16 um gap inside each
       pair, and four lane zones of 210.5 um: one at each end and two between
       the pairs
   * - Bands, north to south
     - 38 um input strip, 397.5 um macro row, 182 um centre strip, 397.5 um
       macro row, 75 um south strip holding a 55 um output corridor

The specification's outline is 3.88 mm2 at a starting utilization of 55%. This die
is 4.22 mm2, and the placed cells take 46.2% of the core less macros and hard
blockages (42.6% with the synthesized cell area and scan flops). Three floorplans
at the outline failed global routing by 16,715 tracks or more, so the floorplan is
sized for the two cuts that bind instead (``runs/reva-outline.rst``). Both misses
stand open in ``signoff/pending``.

Bands and channels
~~~~~~~~~~~~~~~~~~

The macros block met1 to met4 over their whole area, so every wire runs in the core
that they leave. Signals use met1 and met3 across the die (0.34 and 0.68 um pitch)
and met2 and met4 along its height (0.46 and 0.92 um). The met1 rails take about
two of every eight met1 tracks over the rows, and a met4 strap of 1.6 um every 54.3
um takes three met4 tracks where it passes. Global routing keeps 5% of every layer
back for pin access. Net counts come from the global router's cut reports (run
A3) and from the port and register counts of the design.

.. list-table::
   :header-rows: 1

   * - Band or channel
     - Nets that cross it
     - Nets
     - Tracks offered
     - Size
   * - Input strip, north of the north row
     - Pixel input pins to the input registers, and the write data of LONG0 to
       LONG5 and CLIP from registers held beneath each macro's port 0
     - 387 pins, 224 write bits with their addresses
     - 56 met3 and about 85 met1 tracks along the strip (the pins land on met2)
     - 38 um, so that the write drivers (32 registers a macro, three rows) and the
       first input registers fit
   * - North channels (6) and end gaps (2)
     - The pixel data from the input strip to the lanes, clip flags and CLIP
       addresses up, settings and scan between the strips, and lane logic that
       the placer puts in the input strip
     - 1,063 (global router's cut, run A3)
     - 60 um: 130 met2 and 62 met4 tracks; 25 um gap: 54 and 24; about 1,300
       across the row after reserve
     - 6 x 60 um plus 2 x 25 um. At 40 um the row offered 966 tracks.
   * - Centre strip
     - Each lane's own wiring, the row context across the lanes, settings and
       weight table to every lane, read data of both rows
     - Lane logic of about 0.1 mm2 a lane with scan flops
     - 267 met3 and about 400 met1 tracks along the strip
     - 182 um. At 99 to 160 um global routing overflowed along the strip (runs
       A1 to A6).
   * - Lane zones (4)
     - Each lane's logic beside its SHORT pair, the output registers at the
       corridor, and the SHORT write data and the output bus down to the south
       strip
     - 68 output bits a lane, 32 write bits a SHORT macro
     - 210.5 um: 457 met2 and 217 met4 tracks
     - Equal shares of the 890 um that the south row leaves, less the pair gaps
   * - South pair gaps (3)
     - Escapes of the facing side pins (4 and 9 pins)
     - 13
     - 16 um: 34 met2 and 17 met4 tracks
     - Under hard blockages, routing only
   * - South strip above the corridor
     - Write data of SHORT0 to SHORT5 from registers beneath each macro
     - 192 write bits, 6 address sets, coming down the lane zones and pair gaps
     - 20 met3 and about 30 met1 tracks
     - 14 um, three rows for 32 registers a macro
   * - Output corridor
     - The repaired output from the lane zones to the pins, west in revision A
       and east in revision B
     - 240 at the worst cut in L6 (x = 1,500 um, revision A)
     - 81 met3 and 162 met1 tracks, no rails, 231 after reserve
     - 55 um, one open repeater row on each edge and 49.6 um under a hard
       blockage

The lanes are not fenced. Each lane's output registers are held in the lowest ten
rows of its lane zone, next to the corridor, and placement spreads the lanes evenly
over the centre strip and the zones. Held in regions of their own during global
placement, the lanes crowded their wiring into their quarter of the die and
global routing overflowed more than without (run A2). Synthesis shares the
decoders that load the four lanes' weight tables, so placement puts the tables
near the middle of the die.

Hard placement blockages cover the routing gaps beside LONG0 and LONG5, the north
channels, the gaps inside the south pairs and the corridor. Soft blockages 60 um
square sit on the top corners of the south macros, where a gcell is partly macro
and holds few tracks. The macros' top edges sit 0.8 um above a multiple of 6.9 um,
where the router reaches their pins cleanly. The first global placement is
routability-driven, at a target density five points above the cells' share of the
rows.

Pins: the pixel input along the whole north edge, lane-major with lane 0 at the
west end; the repaired output on the south edge; AXI4-Lite beside the west end
zone, clocks and resets at the centre strip and scan beside the north row, all on
the west edge. The write drivers of each macro are held in the three rows beside
the face of its port 0, so each write bus stays local.

Signals route on met1 to met4. The grid has met4 straps (1.6 um every 54.28 um)
over the cells and met5 straps (8 um every 60 um) across the whole die, fed at both
die edges of every met5 strap. The SRAM rings on met4 join the met5 straps that
cross them.

The earlier floorplan (die 4,220 by 1,219 um, 5.14 mm2, 130 um north channels, a
258 um centre strip and the south row centred) was signed off at 26.6% placed
utilization (runs S8 and S9).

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
