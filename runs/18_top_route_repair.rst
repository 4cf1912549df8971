=====================================
Top repair on global routes
=====================================

Run 17 missed setup by 1.045 ns and hold by 0.352 ns at the slow corner,
with 249 pins over the slew limit, 136 over the capacitance limit and 19
antenna nets. Since run 15, nothing had repaired the top after the clock
tree but one hold repair on placement parasitics, because the stock repair
at global route sent 45 nets round a partition. This run finds why the
stock repair made those routes, repairs on the global routes in
``flow/pxi_top/route_repair.tcl``, and takes the result to GDS and
sign-off.

Cause
=====

Each partition blocks Metal1 to Metal5 in its LEF, and a routing blockage
keeps the top's TopMetal1 off it, so the 60 um plain channels are the
only north-south passages. The stock repair buffers nets after the first
route and then routes only the changed nets again
(``global_route -start_incremental`` and ``-end_incremental``). Those
nets are routed last, after the rows north of the partitions have been
taken by the rest, and the router then takes some of them down a channel
and back up the next one.

The same happened here in a trial where the second repair round below
was followed by an incremental route. It routed 1,218 nets again, found
no overflow and left 7 nets over three times their half-perimeter plus
200 um, measured on their route guides, for example ``net926`` with
4,082 um of guides over a 632 um span. The flow's own setup figure fell
to -5.80 ns.

.. code-block:: text

   [INFO GRT-0009] rerouting 1218 nets.
   [INFO GRT-0018] Total wirelength: 2381940 um
   worst slack max -5.80

After a full route of every net, the same count was zero on run 15's
route and after the first repair round, and one net after the second
(``net1842``, 1,433 um of guides over 346 um).

Fix
===

``POST_GLOBAL_ROUTE_TCL`` is now ``flow/pxi_top/route_repair.tcl``. The
stock repair at global route stays off. The script repairs twice on
global-route parasitics (``repair_design`` with slew and capacitance
margins of 30%, setup with margins of 0.1 ns and then 0.05 ns, hold with
``HOLD_SLACK_MARGIN``), and after each repair legalizes and routes every
net again. Antennas are then repaired on the final routes with a ratio
margin of 20%, and the guides are written again.

Hold is repaired there without setup misses allowed. With them allowed,
the first trial put delay cells on the AXI4-Lite inputs that missed setup
by 0.71 ns after the full route (``s_axi_wvalid`` to
``u_axi_slave.table_write_data[14]``), because the flow's view gives
``cfg_clk`` the slow latency up to its gate at the fast corner too.

The global-route settings moved from the ``Routing`` section of
``config.mk`` to a ``Global route`` section of their own, since the
floorplan's stamp covers ``Routing`` and would otherwise rebuild the
whole top for a change of the repair hook.

Global route
============

The flow's own view (both corners, ``scan_en`` free) after each step of
the final global route is below.

.. code-block:: text

   [INFO RSZ-0038] Inserted 134 buffers in 135 nets.
   [INFO RSZ-0032] Inserted 142 hold buffers.
   [INFO GRT-0018] Total wirelength: 2343052 um
   [INFO RSZ-0038] Inserted 18 buffers in 23 nets.
   [INFO RSZ-0032] Inserted 74 hold buffers.
   [INFO GRT-0018] Total wirelength: 2376864 um
   [INFO GRT-0302] Inserted 271 jumpers for 220 nets.
   [INFO GRT-0015] Inserted 133 diodes.
   [INFO ANT-0002] Found 5 net violations.
   worst slack max -0.21
   worst slack min -0.03
   tns max -0.90

Four pins remained over the slew limit (``coef_word_out[5]`` of the
broadcast registers, up to 3.44 ns against 2.51 ns) and 14 over the
capacitance limit, most of them outputs of ``u_broadcast_pair01``.

Detailed route and GDS
======================

``make top-route`` routed that database with ``NUM_CORES = 8``. The first
route took 756 s and ended clean, and the router's antenna check then
found 42 violations where run 16 found 257. One round of 45 diodes
followed, and the second route ended clean as well.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Took 756 seconds: detailed_route ...
   [INFO GRT-0012] Found 42 antenna violations.
   [INFO GRT-0015] Inserted 45 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 3 net violations.

The stage took 15 min 8 s and laid 2,008,063 um of wire with 123,325 vias
at 59% utilization. The final stage and the GDS were made by the flow's
``do-finish`` and ``do-gds`` steps called directly, because ``make
top-final`` would first have rebuilt the partition, whose synthesis stamp
had changed in the meantime. ``doc/images/pxi_top.png`` was made again
from this GDS by ``scripts/layout_picture.py``, the command of
``make top-picture``, and again from run 19's.

Sign-off
========

The routed top was judged with the command below.

.. code-block:: text

   signoff run signoff/pxi_top.toml --only timing,layout,logic --out build/signoff_runs/top_tll2

It gave SIGNOFF FAIL with 17 checks passed and three failed. The
structure check passes now with the ``[[allow]]`` entries of run 17, and
IR drop, routing, grid, clocks and the constraint checks passed again.

.. code-block:: text

   SIGNOFF FAIL pxi_top (not signed off): 17 passed; failed: antenna, slack, electrical
   FAIL  antenna      0 of 1 items passed, 61 s
   FAIL  electrical   11 of 19 items passed, 62 s
           fail slew/func/slow_1p08V_125C: 98 pins over; worst _10321_/B 3.687 ns (at most 2.507), _10320_/Y 3.681 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 70 pins over; worst u_broadcast_pair01.win_recip_out[8]$_DFF_PN0_/Q 543 fF (at most 300), u_broadcast_pair01.win_index_out[3]$_DFF_PN0_/Q 526.5 fF (at most 300)
   FAIL  slack        35 of 42 items passed, 62 s
           fail setup/func/slow_1p08V_125C: -0.82755 ns (at least 0), u_axi_slave.table_write$_DFFE_PN0P_/Q to u_tables.table_read_data[13]$_DFFE_PN0P_/D; 17 of 6670 endpoints miss, by 5.667 ns in all
           fail hold/func/slow_1p08V_125C: -0.13479 ns (at least 0), u_output_merge.g_channel[0].u_fifo.g_entry[1].entry_data[15]$_DFF_PN0_/Q to u_output_merge.g_channel[0].u_fifo.g_entry[2].entry_data[0]$_DFF_PN0_/SCD; 10 of 6670 endpoints miss, by 0.7066 ns in all

The table compares run 17 with this run. Sign-off figures are for
``func``; the router's figures come from the flow's logs.

=====================================  =========================  =========================
Figure                                 Run 17                     Run 18
=====================================  =========================  =========================
setup, slow                            -1.045 ns, 27 endpoints    -0.828 ns, 17 endpoints
setup TNS, slow                        -9.801 ns                  -5.667 ns
hold, slow                             -0.352 ns, 58 endpoints    -0.135 ns, 10 endpoints
hold, typical                          -0.155 ns, 48 endpoints    -0.112 ns, 14 endpoints
hold, fast                             -0.140 ns, 59 endpoints    -0.105 ns, 32 endpoints
pins over slew, slow                   249                        98
pins over capacitance, slow            136                        70
antenna nets (sign-off)                19                         3
global-route overflow                  0                          0
nets routed round a partition          0                          1
router antenna violations, 1st route   257                        42
router violations, last route          0                          0
wire length                            1,916,311 um               2,008,063 um
=====================================  =========================  =========================

The worst setup path runs from ``u_axi_slave.table_write`` through 11
levels of ``sg13g2_buf_1`` fanout buffers to ``_10320_``, an
``sg13g2_nand3_1`` that drives 274 fF with a slew of 3.68 ns and takes
2.84 ns. The capacitance misses are mostly outputs of
``u_broadcast_pair01``, which drive two partitions and their diodes. At
global route the flow's estimate had these nets at 0.30 to 0.51 pF, and
sign-off's extraction has them at up to 0.54 pF, so the 30% margin of the
repair was not enough for them. The hold misses are now in the output
FIFOs of ``u_output_merge`` and no longer behind the partitions'
``out_pixel`` pins.

Not checked
===========

Run 19 widens the repair's margins. No repair was run on the extracted
parasitics of this route, and no ECO round was tried, for want of time.
The figures of the flow's view at global route were not read per corner, and the setup path of -0.21 ns in
that view was not named. The decks, the kit's stricter antenna deck,
``make ci-top`` and the grid and withdrawn-macro checks were not run on
this GDS. The 3 antenna nets that sign-off and the router name were not
repaired.
