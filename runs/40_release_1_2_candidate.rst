=========================================
Run 40: release 1.2 candidate
=========================================

Both levels of the low-power revision were built from their RTL and
signed off between 23:14 UTC on 26 December and 03:51 UTC on 27
December, 8 threads for the flow and 4 for sign-off. The partition was
built and signed off by ``make signoff`` in a clone of commit ae50639,
and the top's ECO stage, hand-off and sign-off (``make handoff``, then
``signoff run signoff/pxi_top.toml --record`` with every check but
``drc``) in a clone of commit 0a19a01, on a copy of the same build.
The partition's and the top's stages before the ECO were not run again
there, since their inputs had not changed.

Partition
=========

Three attempts were needed. The first route ended with an unrouted net::

   antenna_margin.tcl: margin_buffer_0 beside _21158_/A2, listed again after its diode
   antenna_margin.tcl: margin_buffer_1 beside wire742/A, listed again after its diode
   Error: detail_route.tcl, 79 Design has unrouted nets.

The antenna margin made the two buffers and their nets before it started
the incremental global route, which then gave the new nets no guide. It
now starts the incremental route first (commit 6c6f064), and the route
passed. Sign-off then failed ``electrical``::

   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_line_buffer.write_row[3]$_DFF_PN0_/Q 347.3 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_coef_clk/X 16 (at most 8)

The tree builder had hung 16 leaf buffers on the root of the new
coefficient gate's branch without a level between, and the write row
register drives the four banks' address buffers across the partition.
The tree step now splits a clock buffer above a fanout of 8 into twins
that share its loads by position, and the partition's load repair takes
30% margin (commit ae50639). The third attempt gave SIGNOFF PASS (30
checks, the kit's 862 DRC rules included)::

   figures: synth_cells=11813 ... power_mw=3.9658 period_ns=10 setup_slack_ns=0.17861 hold_slack_ns=0.04481 timed_endpoints=5480
   SIGNOFF PASS pxi_channel: 30 passed; not applicable: frozen, rebuilt, levels, record

Top
===

The first routed top (commit 79467ea) passed every check that ran but
``slack``, and its ``clocks`` check passed with the converter capture
groups aligned by the ECO stage::

   eco.tcl: capture alignment step 1, mean 4.477 ns, groups 0 3.409 1 3.763 2 3.760 3 3.415, 4 delay cells
   eco.tcl: capture alignment step 3, mean 4.477 ns, groups 0 4.582 1 4.366 2 4.369 3 4.586, 0 delay cells
   fail hold/func/slow_1p08V_125C: -0.20213 ns (at least 0), u_broadcast_pair23.coef_word_out[4]$_DFF_PN0_/Q to u_broadcast_channel2.coef_word_out[4]$_DFF_PN0_/D; 20 of 6718 endpoints miss

The coefficient word between two broadcast stages, each behind its own
gate, passed hold on the old routes and missed it once routed, and the
ECO's rounds on routed wires repaired setup and limits only. They now
repair hold too (commit f6a27f2). The second routed top missed by less::

   fail hold/func/slow_1p08V_125C: -0.074682 ns (at least 0), u_broadcast_pair23.coef_word_out[26]$_DFF_PN0_/Q to u_broadcast_channel2.coef_word_out[26]$_DFF_PN0_/D; 6 of 6718 endpoints miss

where the ECO's own extraction had given that path 0.00 ns, so the
rounds on routed wires repair hold to 0.15 ns (commits 52c0aa1 and
e411f9f). A first version of that change put the margin in a new section
of the top's configuration, which changed the text of the section that
the detailed route's stamp reads; the run was stopped before routing,
and the stamp file, which make had rewritten with the same content, was
given back its earlier date.

The third routed top (commit 0a19a01) repaired hold to 0.12 ns in its
rounds on routed wires. Its first round added 326 cells and its second
15, and the rounds then ended with setup +0.10 ns and hold +0.12 ns in
the flow's view. An earlier attempt with 0.15 ns had added 487 delay
cells and lost 0.31 ns of setup in its first round, and its third round
stopped on a global route that the resizer could not read::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout573/X' and net 'net572' at grid (867600, 1198800): found route to 1 pins, expected 8

This is the error of run 32, met again in a third round. The resizer
found the global route of a fanout net reaching one of its eight pins at
the start of the round, after two rounds that had routed changed nets
again. Run 42 later traced it: the net, its cells and its route were
unchanged since the ECO's start, and the route reached every pin. The
rounds now make the global routes anew for
every net when the error comes, and run the repair again (commit
2f0b2da). The third routed top did not reach a third round.

Its sign-off ran every check but ``drc``::

   PASS  slack        42 of 42 items passed, 176 s
   PASS  clocks       13 of 13 items passed, 271 s
   PASS  power        3 of 3 items passed, 308 s
   PASS  faults       32 of 32 items passed, 304 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_line_cycles=4121 synth_cells=7624 die_area_um2=6.362e+06 core_area_um2=6.028e+06 cell_area_um2=3.2015e+05 wire_length_um=1.9866e+06 power_mw=24.424 period_ns=10 setup_slack_ns=0.006992 hold_slack_ns=0.059946 timed_endpoints=19300 exceptions=6 excepted_endpoints=10 max_delays_ns=10
   SIGNOFF PARTIAL pxi_top (not signed off): 30 passed; not applicable: frozen, rebuilt, record; not run: drc

The figures of both levels are in runs/signoff.csv.

Figures
=======

The figures of the candidate are compared below with release 1.1 (run
35). Slack is given for the slow, typical and fast corners.

==============================  =========================  =========================
Figure                          Release 1.1                Candidate
==============================  =========================  =========================
block power, sign-off           55.90 mW                   24.42 mW
block power, acquisition        49.06 mW (run 36)          27.02 mW
partition power, sign-off       8.21 mW                    3.97 mW
top's own cells, sign-off       23.08 mW                   8.56 mW
partition setup, func           +0.215 / +1.614 / +2.404   +0.179 / +1.596 / +2.398
partition hold, func            +0.225 / +0.111 / +0.040   +0.213 / +0.106 / +0.045
top setup, func                 +0.226 / +1.564 / +2.119   +0.007 / +1.777 / +2.289
top hold, func                  +0.162 / +0.101 / +0.048   +0.062 / +0.078 / +0.060
top setup, shift                +4.514 / +6.570 / +7.667   +3.848 / +6.283 / +7.619
flat timing, setup and hold     +0.096 / +0.048 ns         +0.009 / +0.056 ns
clock at partition ``clk``      0.182 / 0.131 ns           0.166 / 0.083 ns
top clock slew, typical         98 ps                      78 ps
top port skew, slow             0.390 ns                   0.211 ns
IR sum, VDD and VSS             0.131% / 0.152%            0.065% / 0.075%
partition utilization           52.0%                      50.8%
top cells, synthesis (placed)   8,502 (15,049)             7,624 (14,547)
==============================  =========================  =========================

The setup margin of the top at the slow corner fell from 0.226 to
0.007 ns. The worst path runs from the AXI4-Lite slave's write address
into the map table's address register, which now sits behind a clock
gate of the tables unit. That margin is given up for power, and it stands
at its limit.

Own checks
==========

On the final layouts of both levels: scan shift through all 12 chains
(8 x 432, 718, 718, 718, 717 flip-flops), the four-state reset run on the
RTL and the final netlists, outlines and 60.00 um channels, the strict
antenna check on the merged top (no marker, 17 min), TopMetal2 spacing
(6.000 um closest), the withdrawn macro (absent from 62 views), the IR sum
(0.065% and 0.075%) and flat timing, all passed. The read latency was 4
cycles on the RTL.

Acquisition
===========

``scripts/power/acquisition.py`` measured the first routed top (commit
79467ea's layout, copied before the ECO ran again) with the partition of
this run, 6 threads, from 01:39 to 02:11 UTC::

   level                 power       internal      switching        leakage          clock     sequential  combinational          macro
   top                  9.7710         6.5903         3.1752         0.0055         4.3428         4.4555         0.6744         0.2983
   u_channel0           4.5462         2.9507         1.5928         0.0027         1.1005         1.8433         1.3014         0.3010
   u_channel1           4.3161         2.8341         1.4793         0.0027         1.1005         1.7693         1.1496         0.2967
   u_channel2           4.0537         2.7150         1.3359         0.0027         1.1005         1.7204         0.9401         0.2927
   u_channel3           4.3284         2.8393         1.4865         0.0027         1.1005         1.7707         1.1605         0.2967
   total               27.0153        17.9295         9.0696         0.0162         8.7448        11.5592         5.2260         1.4853

The window is the one of release 1.1 (441,250 to 871,776 ns, six line
starts), and the bench passed on the netlists. The recorded top carries
335 more hold delay cells than the measured one, which take about
0.05 mW in sign-off's measure.

Not run
=======

The top's DRC decks did not run on this layout (the extra rules alone
took 2 h 37 min on the top of run 35), and no release run was made. The top's hand-off views were written by ``make
handoff`` at commit 0a19a01 and are not a release's.
