=================================
Run 28: own checks on bad inputs
=================================

Each check that the project writes itself, beside the sign-off command,
was run once on good views and then on one or more bad inputs, each of
which it must fail. The runs were made on a fresh clone of commit 7a02431,
in a folder of its own outside the working tree. Its ``build`` folder held
copies of the views of run 25 (commit 53dc174): the final results of both
levels, with the top's pre-ECO results, the abstract views, each level's
sign-off ``report.json`` and extracted parasitics, and the flow's final
antenna reports. Each bad input was a changed copy under ``build/faults``,
and the copied views were left as they were.

Each script was run with the command line of its target
(``scripts/checks.mk``, ``top-grid-check``, the withdrawn-macro step of
``make signoff``, ``handoff``), with the paths pointed at the copies. Make
itself was not used, and neither was the sign-off command. The scripts are
those of 7a02431, whose ``flat_timing.tcl`` and ``handoff.sh`` are newer
than those of run 25.

Good inputs
===========

The unchanged views passed every check:

============================  ======  ==================================================================
Check                         Status  Result
============================  ======  ==================================================================
``scan_shift.py``             0       ``scan_shift: PASS`` at both levels, 2 partition chains of 432
                                      flops and 12 top chains, every bit seen
``reset_xcheck.py``           0       ``reset_xcheck: PASS``, RTL and netlist views, 23 register reads
                                      each
``flat_timing.sh``            0       ``flat_timing: PASS``, both modes at both corners, 0 drivers
                                      without parasitics
``check_outline.py``          0       ``check_outline: PASS``, utilization 51.91%, three channels of
                                      60.00 um
``check_tm2_spacing.py``      0       ``check_tm2_spacing: PASS``, closest wide pair 6.000 um
``check_withdrawn_macro.py``  0       ``check_withdrawn_macro: PASS (62 views read)``
``ir_total.py``               0       ``ir_total: PASS``, VDD 0.1200%, VSS 0.1361%, limit 3.0%
``antenna_ratios.py``         0       ``antenna_ratios: PASS``, worst share 0.796 (partition) and 0.799
                                      (top)
``handoff.sh``                0       ``handoff: 16 views of both levels in build/handoff``
============================  ======  ==================================================================

The antenna script was run on the partition's and the top's
``antenna_ratios.log`` with ``--limit 0.90``, the value of
``ANTENNA_LIMIT_SHARE`` that ``flow/common/antenna_margin.tcl`` passes.

Bad inputs
==========

Every bad input failed with status 1. Each change below is the whole
difference from the good input, and the line quoted is the first line of
the run that reports the fault:

============================  ==================================  ======  ======================================================================
Check                         Bad input                           Status  First failing line
============================  ==================================  ======  ======================================================================
``scan_shift.py``             partition, ``SCD`` of               1       ``scan_shift: MISS chain scan_in[0] forks or stops after 423 flops (0
                              ``coef_word_pin[0]`` tied to                next stages: )``
                              ``1'b0``
``scan_shift.py``             partition, ``SCE`` of               1       ``scan_shift: MISS chain scan_in[0]: 232 of 448 bits wrong at
                              ``coef_word_pin[0]`` tied to                scan_out[0] after 432 cycles``
                              ``1'b0``
``reset_xcheck.py``           top, ``RESET_B`` of                 1       ``reset_xcheck: MISS netlist: reset_values, WINDOW_COUNT at 0x0010
                              ``u_registers.window_count[0]``             reads 0x0000040X, response 00, reset value 0x00000400``
                              tied to ``1'b1``
``flat_timing.sh``            top database without its 912        1       ``flat_timing: MISS driver without parasitics: partially unannotated
                              ``sg13g2_antennanp`` diodes                 u_channel0/input321/A``
``check_outline.py``          top, ``u_channel3`` moved 10 um     1       ``check_outline: MISS channel between u_channel2 and u_channel3 70.00
                              east                                        um, target 0 to 60.0``
``check_outline.py``          top, ``u_channel1`` and             1       ``check_outline: MISS partitions west to east are [0, 2, 1, 3],
                              ``u_channel2`` swapped                      expected channel order (u_channel0 at x 464.16, u_channel2 at x
                                                                          1244.16, ...)``
``check_outline.py``          partition, SRAM ``g_bank[3]``       1       ``check_outline: MISS partition utilization 45.498%, target 50.0 to
                              deleted                                     54.0``
``check_outline.py``          top database absent                 1       ``check_outline: MISS no file build/faults/outline_gap/6_final.odb``
``check_tm2_spacing.py``      top GDS, the TopMetal2 stripe at y  1       ``check_tm2_spacing: FAIL: 1 pairs closer than 5.0 um``
                              45.24 um moved 30.5 um south
``check_withdrawn_macro.py``  partition netlist, master of        1       ``check_withdrawn_macro: build/faults/withdrawn_v/base/6_final.v:
                              ``g_bank[0]`` renamed to the                names RM_IHPSG13_1P_1024x16_c2_bm_bist (line 50616)``
                              withdrawn SRAM
``check_withdrawn_macro.py``  partition GDS, the 512x16 SRAM      1       ``check_withdrawn_macro: build/faults/withdrawn_gds/base/6_final.gds:
                              cell renamed to the withdrawn SRAM          names RM_IHPSG13_1P_1024x16_c2_bm_bist (cell
                                                                          RM_IHPSG13_1P_1024x16_c2_bm_bist)``
``check_withdrawn_macro.py``  partition folder absent, first top  1       ``check_withdrawn_macro: build/faults/withdrawn_missing/base: no such
                              folder empty                                file or directory``
``check_withdrawn_macro.py``  partition database cut to its       1       ``check_withdrawn_macro: build/faults/withdrawn_odb/base/6_final.odb:
                              first 1,000,000 bytes                       unreadable (openroad could not read it (exit -6))``
``ir_total.py``               top, VDD drop 0.063583% made        1       ``ir_total: MISS rail VDD: 0.0564% partition + 2.9636% top = 3.0200%,
                              2.963583%, and ``ir_drop_pct``              limit 3.0%``
                              with it
``ir_total.py``               top report absent                   1       ``ir_total: MISS pxi_top: cannot read
                                                                          build/faults/ir_missing/pxi_top/report.json ([Errno 2] No such file or
                                                                          directory: ...)``
``ir_total.py``               top report cut to its first half    1       ``ir_total: MISS pxi_top: cannot read
                                                                          build/faults/ir_cut/pxi_top/report.json (Unterminated string starting
                                                                          at: line 1241 column 14 (char 30419))``
``ir_total.py``               top, text of the item ``drop/VDD``  1       ``ir_total: MISS pxi_top: cannot read the ir item 'drop/VDD': 'n/a %
                              made ``n/a %``                              (at most 1.5), ...'``
``antenna_ratios.py``         partition report, Metal3 ratio of   1       ``antenna_ratios: 13616 nets, 1 above 0.90 of the limit``
                              ``net641`` 159.29 made 181.00
                              (limit 200.00)
``antenna_ratios.py``         partition report with a line added  1       ``antenna_ratios: MISS line 2 not understood: this line is not a
                                                                          report line``
``handoff.sh``                ``pxi_channel_typ.lib`` deleted     1       ``handoff: missing
                                                                          build/faults/handoff_missing/abstract/pxi_channel_typ.lib``
``handoff.sh``                ``pxi_top.lef`` emptied             1       ``handoff: missing build/faults/handoff_empty/abstract/pxi_top.lef``
============================  ==================================  ======  ======================================================================

A scan chain whose shift enable is tied off still traces, so only the
simulation sees it. It printed the first wrong bits before the verdict::

   SCAN chain 0 cycle 432: scan_out 0, expected 1
   SCAN chain 0 cycle 434: scan_out 0, expected 1

With the scan input tied off, the 9 flops behind the break were reported
on no chain as well, and chain 1 still passed its shift. Both bad inputs
are of the partition, whose run is the first command of ``check-scan``,
so make would stop there.

The flop of ``WINDOW_COUNT`` bit 0 without its reset read ``X`` after both
resets. Its read after the configuration reset alone passed, because the
setup had written 16 to the register and the flop held that 0.

Without the antenna diodes in the database, the netlist that
``flat_timing.sh`` writes from it lacks them too. The top's SPEF read
then warned 912 times that a diode pin was not found (``Warning 1648``)
and 4,141 times that a net was not found (``Warning 1650``). In each
mode and corner 65 drivers lacked parasitics
(``FIGURE flat_unannotated_drivers_func_slow 65``). Setup and hold still
passed, so the annotation test alone failed the run. Both flat runs took
under 90 seconds.

The TopMetal2 run printed the pair before its verdict::

   check_tm2_spacing: closest wide pair 4.000 um
     4.000 um between (0.740, 10.740) and (3987.580, 14.740)

The cut database made OpenROAD stop on a signal, and the check reported it
as unreadable rather than as free of the withdrawn SRAM. The run on an
absent folder also named the empty folder given second
(``no netlist, DEF, database or GDS to check``).

A raised antenna ratio was read from the report alone. In the flow,
``antenna_margin.tcl`` turns that status into the error ``a net is above
0.90 of its antenna limit``. The Tcl wrapper was not run, because it
needs the routed database in OpenROAD.

An empty view is caught by the copy step of ``handoff.sh``, which tests
for a file that is absent or empty and says ``missing`` in both cases.
Each failed hand-off left the views that it had copied before the fault,
and no ``MANIFEST.txt``.

Not run
=======

No check passed a bad input, so no miss was found. The flat timing check
was run twice, on the good views and without the diodes. A tightened
clock-transition limit was not tried, because ``flat_timing.sh`` sets it
per corner and it cannot be changed without editing the script. The scan
check was not given a bad top netlist, and the withdrawn-macro check was
not given a database that holds the withdrawn master. The empty-view test
of the hand-off manifest cannot be reached by an empty input, since the
copy step stops first, and it was not exercised.
