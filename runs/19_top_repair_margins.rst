===========================================
Top repair with wider slew and load margins
===========================================

Sign-off of run 18 found loads up to 1.6 times the flow's estimate at
global route on the broadcast nets, so the margins of 30% in
``repair_design`` left 70 pins over the capacitance limit and 98 over the
slew limit. This run repeats run 18 from its clock tree with slew and
capacitance margins of 50% in ``flow/pxi_top/route_repair.tcl``, and
nothing else changed.

Global route
============

.. code-block:: text

   [INFO RSZ-0038] Inserted 261 buffers in 251 nets.
   [INFO RSZ-0032] Inserted 238 hold buffers.
   [INFO RSZ-0038] Inserted 46 buffers in 52 nets.
   [INFO RSZ-0032] Inserted 48 hold buffers.
   [INFO GRT-0018] Total wirelength: 2363148 um
   [INFO ANT-0002] Found 2 net violations.
   worst slack max -0.40
   worst slack min -0.30
   tns max -2.49

No pin was over the slew limit in the flow's view and six were over the
capacitance limit. There was no overflow. Routes round a partition were
not counted on this database.

Detailed route and sign-off
===========================

The detailed route stage took 12 min 57 s. The first route found 32
antenna violations, 34 diodes were placed, and the second route ended
with no violation and 7 antenna nets in the router's own check. The wire
is 1,989,707 um with 124,157 vias. The final stage and the GDS were made
by ``do-finish`` and ``do-gds`` called directly, as in run 18, and
sign-off was run as below.

.. code-block:: text

   signoff run signoff/pxi_top.toml --only timing,layout,logic --out build/signoff_runs/top_tll3
   SIGNOFF FAIL pxi_top (not signed off): 17 passed; failed: antenna, slack, electrical
   fail setup/func/slow_1p08V_125C: -0.61765 ns (at least 0), u_line_control.line_begin$_DFF_PN0_/Q to u_line_control.half_direction[0]$_DFFE_PN0P_/D; 9 of 6670 endpoints miss, by 2.55 ns in all
   fail hold/func/slow_1p08V_125C: -0.22107 ns (at least 0), u_tables.coef_write_data[48]$_DFF_PN0_/Q to u_window_sequencer.cache_recip[41]$_DFFE_PN0P_/SCD; 25 of 6670 endpoints miss, by 2.174 ns in all

The table compares the sign-off figures in ``func`` of runs 17 to 19.

=================================  ===========  ===========  ===========
Figure                             Run 17       Run 18       Run 19
=================================  ===========  ===========  ===========
setup, slow                        -1.045 ns    -0.828 ns    -0.618 ns
setup endpoints missed, slow       27           17           9
setup TNS, slow                    -9.801 ns    -5.667 ns    -2.550 ns
hold, slow                         -0.352 ns    -0.135 ns    -0.221 ns
hold endpoints missed, slow        58           10           25
hold, typical                      -0.155 ns    -0.112 ns    -0.141 ns
hold, fast                         -0.140 ns    -0.105 ns    -0.130 ns
hold endpoints missed, fast        59           32           42
pins over slew, slow               249          98           12
pins over capacitance, slow        136          70           8
antenna nets                       19           3            7
router violations                  0            0            0
cell area                          334,463 um2  342,070 um2  344,000 um2
=================================  ===========  ===========  ===========

Setup, slew and load improved, and hold and antennas became worse. The
worst antenna net is ``enable`` at ``hold5170/A`` (ratio 894 against
200), a hold buffer on a long Metal3 run, and the capacitance misses
that remain are outputs of ``u_broadcast_pair01`` at up to 505 fF. The
GDS in the build and ``doc/images/pxi_top.png`` are this run's.

Not checked
===========

No repair on extracted parasitics or ECO round was run. The decks, the
stricter antenna deck, ``make ci-top`` and the grid and withdrawn-macro
checks were not run on this GDS. The worst paths of this run were not
read beyond the lines above.
