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
44,000, so four lanes is the size nearest the plan; two lanes would roughly halve
the lane cells and move further from it. The RTL is built for four lanes only
(``sbr_pkg``), and no two-lane build exists. The planned size is not corrected by
padding or cutting: the floorplan keeps the plan's macro rows, and the starting
utilization stays open at 26.1% (``signoff/pending``).
