Revision A1, the metal fix (F1)
===============================

Revision A1 adds ``STATUS`` bit 3, ``SATURATED``, to revision A's layout by
reconnecting spare cells and rerouting the changed nets. The stages are
``eco/reva1/connect.tcl`` (which runs the change in ``eco/reva1/fix.tcl`` with
revision A's taps), ``eco/reva1/route_held.tcl`` with ``scripts/splice_def.py``,
and ``eco/reva1/final.tcl`` (``make reva1``). Run F1 is that of commit ``0efe3f2`` on
layout A30. The earlier tries are at the end.

Patch netlist
-------------

The patch in gates, as ``connect.tcl`` builds it (``patch.txt`` in the build lists
every cell with its role):

* Lane L (L = 0 to 3): ``event_L`` is registered from
  NOR(NAND(code bit 1, code bit 0), NOT(load enable)). The code bits are the
  lane's ``out_pixel[65:64]`` registers. The load enable is the input of the first
  output register's AND-OR gate that pairs with its pixel bit (lane 0's ``out_valid``
  and not reset), taken from the copy nearest the group.
* Clear, beside the STATUS write decode: the clear register takes
  MUX(select NOR(write decode inverted, middle edge inverted), 1: AND(strobe 0,
  write data bit 3), 0: tie low).
* Sticky bit, in the centre: next = MUX(select pixel reset, 0: OR(AND(bit,
  NOT(clear)), NAND(NOR(event_0, event_1), NOR(event_2, event_3))), 1: tie low).
* Read data bit 3: OR(old next value, NOR(NAND(STATUS selected, middle edge),
  NOT(bit))), beside the read data register.

Spares used
-----------

56 of the 590 spare cells, and no delay cell: every new path met hold at ff without
one.

.. list-table::
   :header-rows: 1

   * - Group
     - Where
     - Cells used
   * - ``spare_south_00``, ``spare_lane1_00``, ``spare_lane2_00``, ``spare_south_07``
     - beside the output stages of lanes 0 to 3
     - each: NAND2, inverter, NOR2, flop (event register), buffer (first repeater)
   * - ``spare_centre_05``
     - centre strip, x = 1,641 um, nearest the middle on the register block's side
     - flop (sticky bit), two NOR2, NAND2, inverter, AND2, OR2, mux, buffer
   * - ``spare_centre_02``
     - nearest the STATUS write decode
     - flop (clear register), NOR2, mux, two inverters (repeater)
   * - ``spare_regs_01``
     - beside the read data register
     - NAND2, NOR2, inverter, OR2
   * - ``spare_centre_00``
     - next to the write strobe and data registers
     - AND2, buffer, two inverters (repeaters)
   * - ``spare_centre_01``, ``_03``, ``_04``, ``_06``, ``_07``, ``_09``, ``_11``
     - on the events', clear's and bit's way
     - buffers or inverter pairs (repeaters)

A repeater is a group's 4x buffer every 600 um at most, or its two inverters in
series every 300 um, and no hop joins the south strip to the bands north of the
south macros except through a lane zone.

A weakness found after release 1.2, while the fix was tried on the 125 MHz grade:
revision A1's repeater planner checks that lane-zone rule against the best
candidate found so far, not against the group the hop starts from, so the script
does not enforce it. Two of this fix's hops break the rule: lane 0's event from
``spare_south_00`` to ``spare_centre_00`` and lane 3's from ``spare_south_07`` to
``spare_centre_11`` (the connect stage's log after release 1.3, which names each
repeater's group). Their nets reach the next buffer at 0.636 and 0.639 ns of slew
at ss on the flow's extraction of F1, and every net of the fix meets the SDC's
slew and capacitance limits at sign-off (run S23). The corrected planner, which
the grade's trial uses (``eco/reva1/fix.tcl``, ``fix_planner corrected``), checks
the rule against the hop's start (``runs/g125-closure.rst``). Revision A1's mode
of the script and its layout are left as released: its connect stage writes the
same DEF, byte for byte.

Nets rerouted and layers changed
--------------------------------

91 nets changed their pins: 50 new nets, the tapped nets (code bits, copies of the
load enable, the reset, the middle edge and the strobe, the write decode, the data
register, the STATUS select and the old read data next value), the scan nets of the
six spare flops used and the tie nets of the groups used. The held nets within
1 um of a used spare's output, 204 of them, were released before routing, since
held wires had shut one output in (DRT-0073), and three rounds released 12 more
beside the router's violations. The fourth round closed with no violation. 307 nets
were rerouted in all, 31,675 um of wire in revision A and 51,975 um now. From
``compare_wires.txt``::

    cells moved/added/removed: 0/0/0
    fill shapes changed: 0
    special nets changed: 0
    layers changed: li1 mcon met1 met2 met3 met4 via via2 via3
      met1      7733 shapes added    4084 removed
      met2     12081 shapes added    3702 removed
      met3      3613 shapes added    1162 removed
      met4         0 shapes added      30 removed
      via3         0 shapes added      20 removed
    compare_wires: pass

met4 and via3 changed more than we aimed at. Five rerouted nets had part of their
revision A wiring on met4: the STATUS select (``_002224_``), two released nets
(``net6044``, ``net6904``) and the scan nets of two spare flops whose chains hopped
on met4. Their new routes stay on met1 to met3, so met4 and via3 only lose those 30
and 20 shapes. met5 and via4 do not change.

New paths
---------

Setup at ss and hold at ff, estimated on placement wires before routing and then on
the final stage's extracted wires (``new_paths.txt``), in ns:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, estimate
     - Setup, routed
     - Hold, estimate
     - Hold, routed
   * - Sticky bit (``spare_centre_05_flop_0``)
     - 3.243
     - 1.571
     - 0.481
     - 0.593
   * - Lane 0 event (``spare_south_00_flop_0``)
     - 3.274
     - 2.371
     - 0.253
     - 0.288
   * - Lane 1 event (``spare_lane1_00_flop_0``)
     - 2.898
     - 2.141
     - 0.191
     - 0.203
   * - Lane 2 event (``spare_lane2_00_flop_0``)
     - 3.955
     - 3.277
     - 0.221
     - 0.169
   * - Lane 3 event (``spare_south_07_flop_0``)
     - 4.281
     - 3.425
     - 0.207
     - 0.199
   * - Clear register (``spare_centre_02_flop_0``)
     - 2.898
     - 2.270
     - 0.778
     - 0.941
   * - Read data bit 3
     - 1.370
     - 0.329
     - 0.562
     - 0.667

The whole design on the final stage's extraction has no slew or capacitance over
the SDC's limits. Routing on met1 to met3 around held wires costs the new paths 0.6
to 1.7 ns against their estimates; the read path is the closest, because the old
next-value net now runs to the spare OR gate and back.

What did not work first
-----------------------

* Clear in the same cycle. With the clear decoded beside the register block and
  sent to the sticky bit, its setup was +0.5 ns on estimates and -0.8 to -2.3 ns
  routed: the write decode reaches the register block only 1.1 ns before the end of
  the cycle (its own paths to bits 0 to 2 have +1.1 ns in revision A). The clear is
  registered beside the decode, one edge later, and the specification gives that
  edge.
* Gates far from their taps. Taking the clear gates from the group nearest the
  middle of their inputs lengthened the write strobe's net from 70 to 1,012 um, and
  its register's slew reached 3.5 ns. Each gate now takes the copy of its input with
  a pin nearest it, and a register's own net counts 300 um further than a buffered
  copy.
* The hold enable taken for the load enable. The first search for the load enable
  took any input of the output register's gate fed by ``out_valid``, which also
  matched the hold enable (not reset and not valid), so the events came on idle
  cycles. The project's equivalence check of the routed netlist with the patched
  RTL found it at ``s_axi_rdata[3]`` (a witness of 470 cycles). A run of the
  sign-off command with ``--only frozen,slack,electrical,equiv`` on that build had
  passed its ``equiv`` item. The load enable is now the input paired with the pixel
  bit.
* Long hops. Repeaters every 900 um, inverter pairs every 600 um, and a hop from the
  south strip past a macro's side into the centre strip each left a net at 1.3 to
  1.5 ns of slew; the sign-off command read 1.52 ns on one released net. The
  reaches and the lane-zone rule above came from these, and the final stage now
  fails on any slew or capacitance over the SDC's limits.
* One routing round. Without releasing held nets, the router stopped on a walled-in
  output or ended with violations at the crowded groups.

Run times at eight threads: connect 4 s, route 329 s, final 12 s.
