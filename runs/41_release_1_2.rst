==================================================
Run 41: release 1.2 (cbb75dc), every level passes
==================================================

``make release`` was run on a fresh clone of commit cbb75dc with an empty
``build/``, beside the locked limits and testbench, from 04:02 to
06:37 UTC on 27 December (2 h 35 min), and ended with status 0. It built both levels
from their RTL to GDS, ran ``signoff run ... --release`` on ``pxi_channel``
and ``pxi_top``, wrote the hand-off views and ran every own check. Both
configurations gave SIGNOFF PASS, and commit cbb75dc is therefore release
1.2.

Stages
======

The start times are those that ``make signoff`` prints (UTC).

===================================================  ========  =======
Step                                                 Start     Minutes
===================================================  ========  =======
partition flow and views                             04:02:29  13
partition sign-off, beside the top's flow            04:15:20  6
top flow, ECO and hand-off                           04:15:20  89
top sign-off                                         05:44:34  26
read latency, withdrawn macro, TopMetal2 spacing     06:10:43  4
own checks                                           06:14:25  23
end, status 0                                        06:37:33
===================================================  ========  =======

The kit's extra DRC rules ran beside it on the candidate's equal layout
(below), which slowed the top's sign-off (LVS 922 s against about 300).

Sign-off
========

The verdicts were these::

   SIGNOFF PASS pxi_channel: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS pxi_top: 32 passed; not applicable: frozen, rebuilt

Among the top's items are these lines of its report::

   goals    bench_line_cycles 4121 (at most 4200); die_area_um2 6.362e+06 (at most 6.37e+06); power_mw 24.424 (at most 47.5)
   record   16 of 16 figures within their tolerance of runs/signoff.csv
   faults   32 of 32 caught
   mutants  30 of 30 caught; control 19 of 20 caught
   bench    12 of 12 runs; gatesim 24 of 24
   drc      ran 590 KLayout rules, 0 markers; the kit's extra rules were not run: this is a release of over 10,000 cells

The partition's record gave 14 of 14 figures within tolerance, its
faults 4 of 4, its mutants 26 of 30 and 15 of 20.

Its slack figures, with release 1.1's of run 35, are below (ns, slow /
typical / fast). The setup slack that the top gave up for power lies on
the AXI4-Lite write address to the map address register, whose clock is
now gated (+0.226 to +0.007 ns at the slow corner).

=========================  ===========================  ===========================
Slack                      Release 1.1                  Release 1.2
=========================  ===========================  ===========================
partition setup, func      +0.215 / +1.614 / +2.404     +0.179 / +1.596 / +2.398
partition hold, func       +0.225 / +0.111 / +0.040     +0.213 / +0.106 / +0.045
partition setup, shift     +22.22 (slow)                +22.31 / +22.85 / +23.16
partition hold, shift      +0.225 / +0.111 / +0.040     +0.213 / +0.106 / +0.045
top setup, func            +0.226 / +1.564 / +2.119     +0.007 / +1.777 / +2.289
top hold, func             +0.162 / +0.101 / +0.048     +0.062 / +0.078 / +0.060
top setup, shift           +4.514 / +6.570 / +7.667     +3.848 / +6.283 / +7.619
top hold, shift            +0.162 / +0.100 / +0.048     +0.062 / +0.078 / +0.060
=========================  ===========================  ===========================

Own checks
==========

Every own check passed, with the figures below.

============================  ==============================================================
Check                         Result
============================  ==============================================================
read latency                  4 cycles, limit 4; bench ``line_cycles`` 4,121
withdrawn macro               absent from 62 views of both levels
TopMetal2 spacing             closest wide pair 6.000 um
scan shift                    12 chains, 432 flops in each partition chain, 718, 718, 718
                              and 717 at the top, every flop on a chain
four-state reset run          pass on the RTL and the final netlist
flat timing                   setup +0.009 ns (``func``, slow), hold +0.056 ns (fast);
                              clock at the partitions 0.166 ns slow, 0.083 ns fast at most
outlines and channels         2.50:1 top, 1.391 partition, utilization 50.81%, channels
                              60.00 um
IR drop of both levels        VDD 0.0319% + 0.0334% = 0.0653%, VSS 0.0238% + 0.0514% =
                              0.0752%, limit 3%
antenna rules, merged top     no marker (deck ran in 1,174 s)
============================  ==============================================================

Equal to the candidate
======================

The partition's and the top's final DEF and netlists were byte for byte
equal to those of the candidate (run 40), and the final GDS of both levels
equal by KLayout's ``strmcmp``. The top's ECO took the same two rounds
(326 and 15 cells new or resized). The figures therefore equal run 40's,
and sign-off's record held all of them.

The hand-off manifest names the run::

   # Generated by make handoff (scripts/handoff.sh); do not edit
   # commit cbb75dc, run make release at commit cbb75dc, written 2026-12-27T05:44:40Z

Extra DRC rules
===============

A release above 10,000 cells leaves out the kit's extra DRC rules. The
top's 862 rules ran in a sign-off run of their own (``signoff run
signoff/pxi_top.toml --only drc``) on the candidate's layout, which
equals the release's, from 04:02 to 07:56 UTC (14,032 s), and passed::

   PASS  drc          3 of 3 items passed, 14032 s
   deck: ran 862 KLayout rules; drc_violations 0

It shared the machine with the release run for its first 2 h 35 min.

The partition's 862 rules ran in the candidate's ``make signoff`` (run
40) on the same layout and found no marker.

Acquisition power
=================

``scripts/power/acquisition.py`` measured the candidate's recorded
layout, which the release rebuilt, with the partition of this run and
the top's sign-off parasitics, 4 threads, from 04:05 to 05:08 UTC::

   level                 power       internal      switching        leakage          clock     sequential  combinational          macro
   top                  9.8392         6.6408         3.1928         0.0056         4.3529         4.5140         0.6740         0.2983
   u_channel0           4.5462         2.9507         1.5928         0.0027         1.1005         1.8433         1.3014         0.3010
   u_channel1           4.3161         2.8341         1.4793         0.0027         1.1005         1.7693         1.1496         0.2967
   u_channel2           4.0537         2.7150         1.3359         0.0027         1.1005         1.7204         0.9401         0.2927
   u_channel3           4.3284         2.8393         1.4865         0.0027         1.1005         1.7707         1.1605         0.2967
   total               27.0835        17.9800         9.0872         0.0164         8.7549        11.6177         5.2256         1.4854

The window is that of release 1.1 (441,250 to 871,776 ns, six line
starts). The top took 0.07 mW more than the first routed top of run 40,
which lacked 335 hold delay cells.

Not checked
===========

* The density rules (no metal fill).
