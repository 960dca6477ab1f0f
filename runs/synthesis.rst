Synthesis and sizing
====================

The flat synthesis of the RTL at ``LANES`` = 4 (commit ``7566e27`` and every
commit since, whose RTL is the same) gives 44,164 cells, 11,791 of them
flip-flops, and 0.464 mm2 of standard cells at the slow corner, with the 13 SRAM
macros (2.479 mm2) as black boxes. The synthesis estimate of the layout met
9.09 ns with 0.05 ns to spare.

To see where the cells go, the same RTL was synthesized once more with every
module kept (no optimisation across module borders, so 43,068 cells in all). The
lane figures are for all four lanes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Cells
     - Area (um2)
   * - Lanes, merge
     - ``sbr_merge``
     - 17,852
     - 194,148
   * - Lanes, reconstruction and scaling
     - ``sbr_reconstruct``
     - 12,722
     - 118,345
   * - Lanes, consistency
     - ``sbr_consistency``
     - 3,053
     - 27,176
   * - Lanes, clip detection
     - ``sbr_clip_detect``
     - 749
     - 6,375
   * - Lanes, pipeline registers and clock gates
     - ``sbr_lane``, ``sbr_clock_gate``
     - 2,158
     - 40,717
   * - Input alignment
     - ``sbr_input``, ``sbr_sequencer``, ``sbr_issue_settings``
     - 3,841
     - 57,770
   * - Registers
     - ``sbr_regs``, ``sbr_regs_pixel``
     - 2,842
     - 30,860
   * - Row context
     - ``sbr_row_context``
     - 43
     - 468
   * - Top level (output registers, statistics)
     - ``sbr``
     - 643
     - 8,596

The row-buffer wrappers hold only their read-capture registers and a few gates
besides the macros. Each lane's two pending and active weight tables (512 flops)
sit in ``sbr_merge``, which is why it is the largest unit.

Choice of ``LANES``
-------------------

The requirements plan about 80,000 cells at four lanes. Synthesis gives about
44,000, so four lanes is the size nearest the plan; two lanes halve the lane cells
and move further from it (see below). The layout is built at four lanes. The
planned size is not corrected by padding or cutting: the floorplan keeps the
plan's macro rows, and the starting utilization stays open (26.6% placed in run L6,
``signoff/pending``).

Two lanes
---------

The RTL at commit ``ed62bd2`` builds at both lane counts. At four lanes its flat
netlist is byte for byte the one of the commit before the two-lane work
(``cbad0fa``), and two runs of the same synthesis gave the same bytes (sha256
``53cb116d5024e1fbffd0dacb0a1887a59220620da7291e85997a7372432b4726``). ``make synth-l2`` synthesizes it flat at two lanes
(``SBR_LANES`` = 2): 24,780 cells, 6,744 of them flip-flops, and 0.262 mm2 of
standard cells, with the same 13 macros. The synthesis estimate of the layout
meets 9.09 ns with 0.18 ns to spare, and its latest path is in a lane's
short-exposure multiply.

By unit, from ``make synth-units`` and ``make synth-l2-units`` (every module
kept, macros left out of the counts), the two sizes compare as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, four lanes
     - Area, four lanes (um2)
     - Cells, two lanes
     - Area, two lanes (um2)
   * - Lanes, merge
     - 17,852
     - 194,146
     - 8,825
     - 95,837
   * - Lanes, reconstruction and scaling
     - 12,722
     - 118,345
     - 6,969
     - 59,850
   * - Lanes, consistency
     - 3,053
     - 27,176
     - 1,524
     - 13,766
   * - Lanes, clip detection
     - 749
     - 6,375
     - 399
     - 3,318
   * - Lanes, pipeline registers and clock gates
     - 880
     - 16,627
     - 454
     - 8,643
   * - Input alignment
     - 3,841
     - 57,770
     - 2,500
     - 35,015
   * - Row buffer wrappers
     - 426
     - 7,975
     - 734
     - 10,683
   * - Registers
     - 2,842
     - 30,860
     - 2,807
     - 30,647
   * - Row context
     - 43
     - 468
     - 25
     - 267
   * - Reset synchronizers
     - 4
     - 105
     - 4
     - 105
   * - Top level (output registers, statistics)
     - 643
     - 8,596
     - 354
     - 4,474
   * - Total
     - 43,055
     - 468,443
     - 24,595
     - 262,604

The lane units halve with the lane count, and input alignment shrinks by a third.
The row buffer wrappers grow by 308 cells at two lanes, for the half selects after
the capture registers and the held clip-flag write. The registers hardly change.

At four lanes this count gives 880 cells for the lanes' pipeline registers and
clock gates, where the table above has 2,158. The other rows agree, and the counts
here add up to the synthesis total (43,068 with the macros). The table above is
left as it was recorded.
