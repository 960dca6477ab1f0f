Hand-off H1: resolved SDC and the plain timer
=============================================

The hand-off used to copy ``constraints/sbr_func.sdc`` and ``sbr_shift.sdc`` as
they are. Both source the sign-off helper and take the port budgets' reference
from ``at_mean_arrival``, which returns ``-clock CLOCK -reference_pin PIN`` for the
register whose clock arrival (midway between early and late) lies nearest the
mean of its tree. An integrator's timer has neither the helper nor, with our
Liberty model, the register. The interface slack was also timed by the router,
with the SDC read before the parasitics, so the reference register was picked on
a tree without wires.

We now read the committed SDC in OpenSTA on the handed-off netlist and SPEF, after
the parasitics, write it back with ``write_sdc`` and fold the reference register's
arrival into each delay. OpenSTA takes the pin's late arrival for ``-max`` and its
early arrival for ``-min``, on inputs and outputs alike, with no reconvergence
credit, so an input delay gains that arrival and an output delay loses it. The
arrival differs by corner, so there is one file a mode and corner, and each names
its register and arrivals in the header:

::

    # pix_clk ^ at gen_lane[1].u_lane.u_merge.pending_weight[29][1]$_SDFFE_PP0P_/CLK: early 4.475451 ns, late 4.946550 ns
    set_input_delay 8.546550 -clock [get_clocks {pix_clk}] -max -add_delay [get_ports {pix_in_data[0]}]

A second OpenSTA session reads only the netlist, SPEF, the corner's Liberty and
the resolved SDC, with ``/opt/signoff`` hidden behind an empty mount, and every
port group gave the hand-off's slack within 0.5 ps at both corners and in both
revisions (``build/handoff/work/*/resolved_sdc.txt``). OpenROAD, reading the
committed SDC with the helper on revision A at ss_100C_1v60, gave the same slack
within 0.1 ps for ``pix_in_*``, ``rep_out_*`` and the ``s_axi_*`` outputs.

The router stays with the parasitics and the timing models. Its timer takes a
reference pin on an output delay at the pin's early arrival for setup (late for
hold) and gives a reconvergence credit against it, and on the same parasitics its
delays differ from OpenSTA's by up to 2.6 ps on a port path, so its figures could
not be reproduced within 1 ps.

.. list-table:: Interface slack (ns), router before and OpenSTA after
   :header-rows: 1

   * - Group, revision
     - ss setup
     - ss hold
     - ff setup
     - ff hold
   * - ``pix_in_*``, A
     - 1.926 / 1.937
     - 0.271 / 0.262
     - 4.080 / 4.075
     - 0.057 / 0.061
   * - ``rep_out_*``, A
     - 1.134 / 1.492
     - 1.054 / 1.397
     - 3.833 / 3.980
     - 0.317 / 0.442
   * - ``s_axi_*`` outputs, A
     - 5.706 / 5.853
     - 0.832 / 0.836
     - 7.759 / 7.812
     - 0.176 / 0.240
   * - ``pix_in_*``, B
     - 1.026 / 1.034
     - 0.271 / 0.264
     - 3.179 / 3.174
     - 0.057 / 0.062
   * - ``rep_out_*``, B
     - 0.959 / 1.239
     - 0.405 / 0.780
     - 3.233 / 3.368
     - 0.125 / 0.263
   * - ``s_axi_*`` outputs, B
     - 5.706 / 5.853
     - 0.832 / 0.837
     - 7.759 / 7.812
     - 0.177 / 0.240

The other groups moved by 37 ps at most. The full tables are in
``interface_slack_reva.txt`` and ``interface_slack_revb.txt``.

Note that OpenSTA's reading is the lenient one for outputs. Taking the reference
register's early arrival for setup and its late one for hold, as for an ordinary
capture clock, lowers every output group by that register's spread between late
and early arrival: 0.471 ns (``pix_clk``) and 0.487 ns (``cfg_clk``) at ss, 0.186
and 0.188 ns at ff. All groups stay positive, the least being the ``s_axi_*``
outputs' hold at ff with 0.052 ns in both revisions. This was worked out from the
headers, not timed.

No port path passes through an SRAM, so no slack row or Liberty arc rests on the
macros' typical-only view. The shift-mode files are resolved the same way but have
no slack table to be compared with. No timer other than OpenSTA and OpenROAD read
the resolved files, and the plain session needs a private mount, which wants root.

H2: the views of layouts L7 and E4
----------------------------------

``make handoff`` at the end of ``make signoff`` in a clean checkout of commit
``b50d7ca`` wrote both revisions' views of the new outline. The plain session gave
every group's slack within 0.5 ps of the hand-off's, at both corners and in both
revisions (``resolved sdc: passed, every group within 1 ps``). Interface slack in
ns, setup and hold at ss and ff:

.. list-table::
   :header-rows: 1

   * - Group
     - Revision A
     - Revision B
   * - ``pix_in_*``
     - 2.164 / 0.544, 4.223 / 0.165
     - 1.257 / 0.551, 3.320 / 0.167
   * - ``pix_rst_n``
     - 0.971 / 2.546, 3.574 / 0.931
     - 0.963 / 2.552, 3.571 / 0.934
   * - ``rep_out_*``
     - 1.579 / 1.041, 4.006 / 0.349
     - 1.385 / 0.885, 3.285 / 0.273
   * - ``s_axi_*`` inputs
     - 5.548 / 0.432, 7.701 / 0.112
     - same
   * - ``s_axi_*`` outputs
     - 5.608 / 0.825, 7.728 / 0.242
     - same
   * - ``cfg_rst_n``
     - 10.033 / 2.667, 12.699 / 0.956
     - same

H3: the views of layouts A14 and E5
-----------------------------------

``make handoff`` at the end of ``make signoff`` in a clean checkout of commit
``037cb67`` wrote both revisions' views at the outline of 3.874 mm2. The hand-off
checks passed 12 of 12 on each revision, and the plain session gave every group's
slack within 0.5 ps of the hand-off's, at both corners and in both revisions
(``resolved sdc: passed, every group within 1 ps``). Interface slack in ns, setup
and hold at ss and ff:

.. list-table::
   :header-rows: 1

   * - Group
     - Revision A
     - Revision B
   * - ``pix_in_*``
     - 2.194 / 0.580, 4.234 / 0.155
     - 1.264 / 0.608, 3.321 / 0.166
   * - ``pix_rst_n``
     - 2.878 / 0.374, 4.266 / 0.118
     - 2.848 / 0.396, 4.254 / 0.126
   * - ``rep_out_*``
     - 1.700 / 0.927, 3.982 / 0.295
     - 0.770 / 0.795, 3.188 / 0.259
   * - ``s_axi_*`` inputs
     - 5.271 / 0.607, 7.601 / 0.134
     - 5.272 / 0.606, 7.601 / 0.134
   * - ``s_axi_*`` outputs
     - 6.507 / 0.936, 8.032 / 0.290
     - 6.506 / 0.937, 8.032 / 0.290
   * - ``cfg_rst_n``
     - 12.444 / 0.552, 13.602 / 0.157
     - 12.445 / 0.552, 13.603 / 0.157

Revision B's outputs keep 0.770 ns at ss against 1.385 ns on layout L7, as the
design review expected for lane 0's 2.2 mm run with 0.9 ns less budget (R4-3).
