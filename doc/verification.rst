Verification
============

The reference model (``model/sbr_model.py``) follows :doc:`interface` bit for bit.
It takes a test description (frames, pixel content, gaps, framing errors, resets,
AXI transactions) and writes four files a case into ``tests/cases``: the input
script, the pixel beats, the AXI operations and the expected output. Every case
file says in its first line that it is generated, and ``make cases`` writes them
all again (under a minute). ``make model-test`` runs the model's own checks, which
compare it with hand-worked examples of every formula.

The testbench (``tb/sbr_tb.sv``) was written from the specification, not from the
RTL. It replays a case, compares every output beat in order (all 272 data bits and
both markers), every AXI response and read value, and checks in every cycle that
the markers are low and the data holds while ``rep_out_valid`` is low. Where the
specification leaves a cycle free (a commit close to a start of frame, an event
close to a clear), the model gives both outcomes and the bench takes the one that
the ports show, within the specification's bounds.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - Three 4-row frames with a beat every cycle, realistic pixels with clipping
       and motion. Prints ``FIGURE row_cycles``, which must be 256, and gives the
       activity for power
   * - ``bloom_edges``
     - Single clipped pixels at corners, lane, beat and row edges, back-to-back
       frames, 1-row frames, a frame that ends on a partial row
   * - ``gaps``
     - Mid-row gaps of 17 to 70 cycles, clipped pixels at columns 4c+3 and 4c+4,
       single output beats
   * - ``settings``
     - Settings and ``FRAME_ROWS`` (1 and 4) changed every frame with no blanking,
       counters and ``FRAME_COUNT`` per frame, a write while ``COMMIT`` is pending
   * - ``commit``
     - The start of frame swept over 16 offsets from the commit write
   * - ``status``
     - ``NO_SOF``, ``ROW_LENGTH`` (short and long rows, extra beats after the last
       row) and ``FRAME_LENGTH`` (early and long), events swept against clears
   * - ``resets_pix``, ``resets_cfg``
     - Each reset alone in mid-traffic and during a flush, starts of frame on
       release edges 1 to 3, an AXI access on the first edge after release,
       ``cfg_rst_n`` around a committed start of frame, ``pix_rst_n`` during a
       snapshot read
   * - ``motion``
     - Carry-in 1 with carry-out 0 at every lane, thresholds hit exactly, one full
       1,024-row frame in which every pixel is repaired and moving (both counters
       must read 0x100000)
   * - ``axi``
     - AW before W and W before AW, delayed ready, read and write on one edge,
       SLVERR cases, byte strobes, unaligned addresses, ``FRAME_ROWS`` out of range
   * - ``random``, ``random_resets``
     - Random frames, gaps, settings and framing errors, the second with resets

Sign-off runs the bench on the RTL, on the synthesized and on the routed netlist
(from three random starts and from all ones), measures line and branch coverage and
draws mutants. In the last recorded run all twelve runs passed everywhere, coverage
was 100% of lines and branches, and 30 of 30 mutants and 20 of 20 in control logic
were caught.

Two-lane runs
-------------

The model also writes eight cases for the two-lane build into ``tests/cases/l2``.
``make bench-l2`` builds the RTL and testbench with ``SBR_LANES`` = 2 in the
simulator, runs each case once, and fails unless every run ends with
``BENCH PASS``. On a copy of the project with one digit of an expected beat of
``gaps`` changed and the stimulus of ``halves`` removed, it failed on both runs. Sign-off runs only the twelve four-lane runs.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``, ``settings``, ``commit``, ``random``, ``random_resets``
     - As at four lanes, with rows of 512 beats. ``FIGURE row_cycles`` must be 512
   * - ``bloom_edges``
     - As at four lanes, and clipped pixels on both sides of the border between
       the macro halves (columns 511 and 512)
   * - ``gaps``
     - One to three idle cycles after every beat, so that neighbouring beats are
       read and written a few cycles apart, besides the long mid-row gaps
   * - ``halves``
     - Frames ended early 248 to 261 beats into a row and followed at once by the
       next frame, and one-row frames with a pause of 244 to 263 cycles after beat
       100, so that the flush of a row's second half meets the next frame's first
       row on one clip-flag word

All eight pass in the simulator, and also in Verilator built with the sign-off
bench's options and ``-DSBR_LANES=2``. With the held clip-flag write taken out of
a copy of the RTL, ``halves`` and ``gaps`` fail on unknown output data and on the
check that the macro never sees a read and a write of one word in a cycle. The
``status``, ``resets_pix``, ``resets_cfg``, ``motion`` and ``axi`` runs, coverage,
mutants and the netlist runs are not made at two lanes.

Own checks
----------

Each of the project's own checks was run once on a bad input and failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Bad input that failed
   * - Four-state reset check of the RTL
     - ``make xprop``
     - The lanes' valid bits without their reset: 5 of 400 cycles had an unknown
       control output
   * - Scan shift of the final netlist
     - ``make scan-sim``
     - Two scan inputs of chain 5 swapped: 794 of 1,622 bits failed on that chain
   * - Equivalence with the RTL
     - ``make equiv``
     - One ``and2`` of the netlist replaced by an ``or2``: no proof (exit 2)
   * - Floorplan and scan targets
     - ``scripts/check_floorplan.py``
     - One north-row macro unflipped; revision A's pins judged as revision B's;
       the placed DEF of the earlier floorplan (L6), whose south channels of 90 um
       are narrower than the lane zones of 150 um or more that the check now wants;
       layout A14's placed DEF with LONG1 moved 10 um west, which leaves a north
       channel of 15.3 um under the floor of 20 um
   * - Clock skew, insertion delay, mean arrivals
     - ``make clock-report``
     - The routed layout with the ``cfg_clk`` root delay bypassed: the mean
       arrivals differed by 1.04 ns at ff
   * - Flow gate
     - ``scripts/check_flow.py``
     - A final-stage log without its unrouted-net count; a global route with one
       track of overflow (a trial of run L6's settings); a global-route log
       without the second route's congestion table
   * - Revision B against revision A
     - ``scripts/check_eco.py``
     - A DEF with a flop resized, a clock buffer moved and a clock wire shifted
   * - Hand-off views
     - ``scripts/check_handoff.py``
     - Each view damaged in turn; a resolved SDC with a ``source`` line, and one
       with a reference pin left on an input delay
   * - Resolved SDC against the hand-off's interface slack
     - ``make handoff`` (``scripts/compare_slack.py``)
     - Revision A's resolved SDC at ss_100C_1v60 with the ``-max`` input delay of
       ``pix_in_data[0]`` raised by 5 ps: ``pix_in_*`` setup differed by 5.2 ps.
       A plain session's slack file without its ``rep_out_*`` row: both checks of
       that group reported missing. The committed SDC in the plain session, where
       ``/opt/signoff`` is hidden, stopped at its ``source`` line
   * - Gate area behind the SRAM's input pins
     - ``scripts/sram_gate_area.py`` (in ``make layout``)
     - A missing netlist, a wrong macro name, the data flops taken off ``din0``,
       an unknown cell, a transistor width written with a unit, and a LEF input
       pin that the netlist lacks
   * - Hold cells by endpoint class
     - ``make hold-classes``
     - A stage database without hold repair, and a missing database
   * - Model self-checks
     - ``make model-test``
     - A deliberately wrong expected value

Not covered
-----------

* Capture in scan mode (``scan_en`` = 0 with ``scan_mode`` = 1) and fault
  coverage: no ATPG was run. The shift simulation proves the chains' connections
  and order, with zero delays; shift timing rests on sign-off in the ``shift``
  mode.
* Counter wrap at 2^21 pixels and 2^16 frames is not reached by any run.
* Equivalence is proved in functional mode only, with ``scan_en`` and
  ``scan_mode`` held at 0.
* SRAM timing rests on the kit's typical view alone, so slack on paths through the
  macros is an estimate at ss and ff.
