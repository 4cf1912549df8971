==========================================
Top repair on extracted parasitics (ECO)
==========================================

Run 19 left the routed top with setup and hold misses, slew and load
misses on the broadcast nets and seven antenna nets, all read on extracted
wires, while the flow had repaired on global-route estimates. This run
adds ``flow/pxi_top/eco.tcl`` as the last stage of ``make top-final``. It
starts from run 19's ``6_final.odb``, extracts the wires with the kit's
rules, scales the capacitance by 1.12 and 0.88 for the slow and fast
corners as sign-off does, and repairs in the functional mode with the test
pins held as in sign-off. Its result is the flow variant ``base_eco``.

Attempts
========

Four attempts were made on the same database. The table gives what each
showed and what followed.

=======  ==============================================  ===========================================
Attempt  Seen                                            Change
=======  ==============================================  ===========================================
1        setup repair stopped at -0.217 ns on            the functional mode with ``scan_en`` and
         ``u_channel1/scan_en``, which the flow's own    ``test_mode`` held at 0, as sign-off reads
         view times at 10 ns; legalization moved         it; cells that the repair did not change
         cells all over the die and 1,702 nets           are locked during legalization
         changed; stopped in global routing
2        280 nets changed; the detailed router           every signal net is detail-routed again
         stopped on old wires of unchanged nets:         along its global route, which the
         ``[ERROR DRT-1010] Unsupported                  unchanged nets keep
         non-orthogonal wire ... on net pix_data[7]``
3        routed clean; sign-off passed slack and         table SRAM outputs with a load over 200 um
         antennas and failed one load:                   away get a buffer beside the pin
         ``u_window_table.u_macro/A_DOUT[29] 78.41 fF
         (at most 64)``, a 240 um run with a diode
4        this record                                     none
=======  ==============================================  ===========================================

The resizer reads no wire for a net that it has not changed (``[WARNING
EST-0027] no estimated parasitics``), so it saw the SRAM output net of
attempt 3 as light, although the timer showed 70 fF on it.

Repair
======

.. code-block:: text

   eco.tcl: before repair
   worst slack max -0.62
   worst slack min -0.52
   [INFO RSZ-0039] Resized 6 instances.
   [INFO RSZ-0038] Inserted 4 buffers in 30 nets.
   eco.tcl: 3 buffers at table SRAM outputs
   [INFO RSZ-0051] Resized 5 instances: 5 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 3 instances.
   [INFO RSZ-0032] Inserted 113 hold buffers.
   eco.tcl: after repair, on the extracted wires of the old routes
   worst slack max 0.06
   worst slack min 0.04

The setup miss of run 19 was a chain of single-strength fanout buffers in
the line control. Five gates sized up and three pin swaps cleared it. The
hold repair in this session sees both corners at once, so the slow
corner's latency up to the ``cfg_clk`` gate also applies at the fast one.
Its hold figure is therefore not sign-off's.

Legalization moved 131 cells, at most 103.4 um. The first detailed route
reached no violation, the antenna check then found 21 nets, and two rounds
of diodes left none. The stage took about 17 minutes on 8 threads.

Sign-off
========

.. code-block:: text

   signoff run signoff/pxi_top.toml --only timing,layout,logic --out build/signoff_runs/top_tll_eco2
   pass setup/func/slow_1p08V_125C 0.10586 ns (at least 0), u_line_control.line_begin$_DFF_PN0_/Q to u_line_control.half_direction[0]$_DFFE_PN0P_/D
   pass hold/func/fast_1p32V_m40C 0.039429 ns (at least 0), u_tables.coef_write_data[44]$_DFF_PN0_/Q to u_tables.u_coef_memory.u_macro/A_DIN[12]
   pass nets 0 nets break an antenna rule

The three checks that failed did so only because their pending rows had
nothing left to hold, and the rows were removed. The table compares the
sign-off figures of runs 19 and 20.

=================================  ================  ================
Figure                             Run 19            Run 20
=================================  ================  ================
setup, func, slow                  -0.618 ns         +0.106 ns
hold, func, slow                   -0.221 ns         +0.140 ns
hold, func, typical                -0.141 ns         +0.097 ns
hold, func, fast                   -0.130 ns         +0.039 ns
setup, shift, slow                 +4.901 ns         +4.669 ns
hold, shift, fast                  -0.131 ns         +0.039 ns
pins over slew, slow               12                0
pins over capacitance, slow        8                 0
antenna nets                       7                 0
router violations                  0                 0
IR drop, VDD and VSS               0.064%, 0.085%    0.064%, 0.081%
cell area                          344,001 um2       346,149 um2
wire length                        1,989,708 um      1,992,551 um
cells (logic and diodes)           15,358            15,520
=================================  ================  ================

Not checked
===========

The decks and the function checks were not part of this run; the whole
run on this database is recorded in run 21. The flat timing of both levels
on this database is in the README and in ``signoff/pending``.
