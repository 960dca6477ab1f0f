Integration notes
=================

This page is for the chip integrator. It lists what is handed over, how the block
sits in the SoC floorplan, and what the top level must provide.

Deliverables
------------

``make handoff`` writes both revisions into ``build/handoff/reva`` and
``build/handoff/revb``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``sbr.gds``
     - Cells and SRAMs merged, metal fill included
   * - Abstract
     - ``sbr.lef``
     - Pins on met2 (north and south edges), met3 (west edge), supplies on met5.
       Every layer up to met5 is blocked over the whole block
   * - Timing
     - ``sbr_ss_100C_1v60.lib``, ``sbr_ff_n40C_1v95.lib``
     - Written one corner a session from the routed block with extracted
       parasitics, in functional mode, from the functional constraints without
       their driving cells
   * - Netlist
     - ``sbr.v``
     - Routed netlist with scan flops, clock tree and repair cells, without
       filler and tap cells
   * - Parasitics
     - ``sbr_max.spef``, ``sbr_min.spef``
     - Extracted with the platform's rules, which hold a single RC model, so
       both files carry the same parasitics (to rounding). Each is named for the
       corner whose Liberty was written from it
   * - Constraints
     - ``sbr_func.sdc``, ``sbr_shift.sdc``
     - The block's own constraints, by mode
   * - Pin order
     - ``pins.csv``
     - Every port with its edge, layer and position (center of the pin, in um),
       one row for each supply pin. Rows go north, east, south, west, from west
       to east along the north and south edges and from north to south along the
       others
   * - Interface slack
     - ``interface_slack.txt``
     - Worst setup and hold slack of each port group at each corner, with the
       functional constraints and the parasitics above

Placement in the SoC
--------------------

The block is 4,220.0 by 1,218.6 um. The sensor readout front end lies to the north
and drives ``pix_in_*`` into pins along the whole north edge, lane-major with
lane 0 at the west end. The depth engine lies to the south. In revision A it takes
``rep_out_*`` from the west third of the south edge, and in revision B from the
east third, in the same order. AXI4-Lite, both clocks, both resets and the scan
ports are on the west edge.

The block routes signals on met1 to met4 only. met5 carries its power straps
across the whole die, and each supply has a pin at both ends of every met5 strap.
The top level should join them with its own met5 or upper grid and feed both
edges.

Clocks and resets
-----------------

``cfg_clk`` must be ``pix_clk`` divided by two from the same source, with rising
edges aligned at the block's pins. The block times the two clocks together and
has no synchronizer between them. Inside, a root delay on ``cfg_clk`` matches the
two trees' mean arrivals within 0.3 ns, so the pins must see aligned edges. Both
resets may be asserted asynchronously; each is released through its own
two-flop synchronizer.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Ports
     - Revision A
     - Revision B
   * - ``pix_in_*`` (input delay)
     - 3.6 ns
     - 4.5 ns
   * - ``pix_rst_n`` (input delay)
     - 3.6 ns
     - 3.6 ns
   * - ``rep_out_*`` (output delay)
     - 3.2 ns
     - 4.1 ns
   * - ``s_axi_*`` (input and output delay on ``cfg_clk``)
     - 9.0 ns
     - 9.0 ns
   * - Scan ports in shift mode
     - 12.0 ns
     - 12.0 ns

Budgets count from the mean clock arrival at the block's registers, as the
constraints state. Every port is driven by ``sky130_fd_sc_hd__buf_2`` and loaded
with 20 fF in sign-off. The static IR drop of 3% per rail is the block's own share,
with the supplies held ideal at its met5 pins; the top level's drop adds to it.

Test
----

``scan_en`` and ``scan_mode`` must be 0 in functional operation. In shift mode
both are 1 and both clock ports carry the 25 MHz shift clock with the same edges.
``scan_in[6:0]`` and ``scan_out[6:0]`` are chains on ``pix_clk``,
``scan_in[7]`` and ``scan_out[7]`` the chain on ``cfg_clk``. The chain order is in
``scan_chains.txt``. The resets must be held high during shift.
