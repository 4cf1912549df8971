========================================================
Run 30: release run (63cd752), top misses setup and load
========================================================

``make release`` was run on a fresh clone of commit 63cd752 with an empty
``build/``, beside the locked limits. This commit carries the fix of run
29: a fixed antenna diode under each partition input pin, the clock
port's diode after the tree, antenna areas in both LEFs, 76 top diodes in
place of 676, a setup repair in the ECO's round on the routed wires, five
antenna rounds, and ``make check-antenna`` among the own checks. The
partition passed. The top failed sign-off on its reset tree, so the commit
was not released. Two attempts before it stopped in the partition's flow,
on a placement status that the database does not know (FIXED, which it
calls FIRM) and on a crash of the tree builder on a diode on the clock net
(runs/29).

Stages
======

The start times are those that ``make signoff`` prints (UTC, 26 December).

=============================================  ========  =======
Step                                           Start     Minutes
=============================================  ========  =======
partition flow and views                       05:15:12  11
partition sign-off, beside the top's flow      05:26:39  4
top flow, ECO and hand-off                     05:26:39  53
top sign-off                                   06:19:58  15
read latency                                   06:35:01  0.2
withdrawn macro                                06:35:10  3
TopMetal2 spacing                              06:37:44  0.1
own checks                                     06:37:47  16
end, status 1                                  06:53:30
=============================================  ========  =======

Verdicts
========

::

   SIGNOFF PASS pxi_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL pxi_top (not signed off): 28 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, faults

The top's failed items::

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_broadcast_pair01.win_end_out[1]$_DFF_PN0_/Q 337.2 fF (at most 300), fanout5674/X 335.4 fF (at most 300)
   fail recovery/func/slow_1p08V_125C: -0.4828 ns (at least 0), u_clock_reset.u_core_reset_sync.u_sync.data_out$_DFF_P_/Q to u_tables.window_write_data[4]$_DFF_PN0_/RESET_B; 6 of 2860 endpoints miss, by 1.178 ns in all
   fail setup/func/slow_1p08V_125C: -0.76095 ns (at least 0), u_clock_reset.u_core_reset_sync.u_sync.data_out$_DFF_P_/Q to u_channel0/rst_n; 3 of 6670 endpoints miss, by 1.113 ns in all

``record`` failed because the top's setup slack lay 0.93 ns from the
recorded +0.171 ns, beyond 2% of the period. The capacitance items also
fail at the typical corner and in ``shift``, on the broadcast register
alone.

Cause
=====

The ECO's lines show where the slack went::

   eco.tcl: after repair, on the extracted wires of the old routes
   worst slack max 0.03
   eco.tcl: after routing
   worst slack max -0.49
   eco.tcl: 7 cells new or resized on the routed wires
   eco.tcl: after the repair on routed wires
   worst slack max -0.75

The ECO routes every net again, and here that cost 0.52 ns (run 26: +0.02
to +0.06 ns). Its one repair round on the routed wires then resized or
added 7 cells and routed their nets again, and the flow's own timing read
-0.75 ns after it. On the final database with the flow's parasitics, the
worst path runs from the core reset synchronizer through eleven buffers to
``u_channel0/rst_n``. One of them, ``fanout5674`` (``sg13g2_buf_1``),
drives 0.300 pF with a 1.889 ns slew, so the round's own buffer was
overloaded by its new wires. The ECO now repeats its round until one
changes nothing, at most three times (21fc13c).

Figures
=======

The table gives the figures of both levels' reports, slack in ns.

=================================  ===========================  ===========================
Figure                             ``pxi_channel``              ``pxi_top``
=================================  ===========================  ===========================
setup, func, slow / typ / fast     +0.215 / +1.614 / +2.404     -0.761 / +1.566 / +2.120
hold, func, slow / typ / fast      +0.225 / +0.111 / +0.040     +0.164 / +0.101 / +0.048
setup, shift, slow / typ / fast    +22.22 / +22.83 / +23.15     +4.517 / +6.571 / +7.669
DRC                                0 markers, 590 rules         0 markers, 590 rules
LVS                                0 opens, 0 shorts            0 opens, 0 shorts, 0 ports
IR drop, VDD / VSS                 0.064% / 0.052%              0.067% / 0.100%
utilization                        52.0%                        59.0%
cells, synthesis / placed          11,586 / 13,723              8,375 / 15,014
power, workload                    8.21 mW                      55.89 mW
clock slew at register pins, typ   76 ps                        98 ps
worst antenna ratio (router)       159.91 / 200                 158.46 / 200
=================================  ===========================  ===========================

The partition's extra DRC rules were run on this layout outside the release
(``signoff run signoff/pxi_channel.toml --only drc``, 862 rules, 469 s) and
found no marker.

Own checks
==========

=========================  ==============  ================================================
Check                      Result          Figure
=========================  ==============  ================================================
read latency               pass            4 cycles, limit 4
withdrawn macro            pass            absent from 62 views
TopMetal2 spacing          pass            6.000 um closest wide pair
scan shift                 pass            12 chains, 8 x 432, 718, 718, 718, 717 flops
four-state reset run       pass            RTL and final netlist
flat timing                fail            setup -1.233 ns (func, slow), the same reset path
outlines and utilization   pass            1.391:1, 52.0%, 2.500:1, channels 60.00 um
IR sum                     pass            VDD 0.131%, VSS 0.152%, limit 3%
strict antenna             pass            0 markers, deck ran in 786 s
=========================  ==============  ================================================

The clock at the partitions' ``clk`` pins reached 0.182 ns of transition
at most (slow) and 0.131 ns (fast), with rising arrivals of 2.039 to 2.436
ns (slow) and 0.909 to 1.137 ns (fast).

Hand-off
========

``make handoff`` wrote the 16 views of both levels. The first lines of its
manifest::

   # Generated by make handoff (scripts/handoff.sh); do not edit
   # commit 63cd752, run make release at commit 63cd752, written 2026-12-26T06:20:01Z
   file                                            bytes  sha256
   pxi_channel/pxi_channel.gds                  18536106  09d1bc545d6730f4a4417a46d217f9987a9a587ebaee7e6bb1973b4d87edb102
   pxi_channel/pxi_channel.lef                     66312  3dafdcfb701e1da214b04313553848bcd1ff0c71ad877449799bb7d7a7d3f6dc
   pxi_channel/pxi_channel.sdc                      3793  96dffdc15a971a8cb1273f5a9fe310715af2f0c90ffe9ddf47e56d071903b7aa
   pxi_channel/pxi_channel.spef                 12551361  61769fcd64257649da611180648fa395d947d617823c975a7e3a9cf35f0c6752
   pxi_channel/pxi_channel.v                     1426920  1b55a22a40796b3c29b3f16e6b6a356bcd5ac01e3e87f10bc6664b31f0da79d1
   pxi_channel/pxi_channel_fast.lib               106551  a4ca24254608c8edeb2a9fdd89a24bf5630bfbcee3774bd786c8e4b822668504
   pxi_channel/pxi_channel_slow.lib               106538  45e9716ebb2d3724880ad33bab6fdee65ae746009d6cba19c7eb40f06463243f
   pxi_channel/pxi_channel_typ.lib                106537  9673acb92fab7b18d87c4fb5ccab75f73acb71794e7cb056dd9222295b561293
   pxi_top/pxi_top.gds                          84321754  d707d3987be224c526f308f30a1f0614ee72bfbf1a3a9836c9afeab89df01219
   pxi_top/pxi_top.lef                             84184  d63cdd37c109fd3f7ead211e82d726f968e268aad912ba3e759d387a43c19633
   pxi_top/pxi_top.sdc                              8590  19f1b5e6d4a19b33efa564f32ce70310717526510a375141b382f51bbee3c4a0
   pxi_top/pxi_top.spef                         32185866  eae13a247d10377914daa31deb0b4c5b39c24ce9408dabda5ea76509e7869c09
   pxi_top/pxi_top.v                             2103198  803767470d32bfdc8c8559ac31962b23f972787e6cb78fa3cb0b6bd0b0863dd5
   pxi_top/pxi_top_fast.lib                       113794  b2c42d66ebf88f10506d663d7f928e140eb06b89f514b1bf8f7657c91161fdb4
   pxi_top/pxi_top_slow.lib                       113794  8ce1496ea042eb81b51334c56146b837a9c0007eb985d316eea3ae992902425a
   pxi_top/pxi_top_typ.lib                        113793  dc8d636984087308812da2884571aeb28db9ef6c2d7127be52d837958f18cb55
