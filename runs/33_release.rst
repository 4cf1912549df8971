===============================================
Run 33: release 1.0 (cfd56fa), both levels pass
===============================================

``make release`` was run on a fresh clone of commit cfd56fa with an empty
``build/``, beside the locked limits, from 08:24 to 10:11 UTC on 26
December. The commit carries the ECO of run 32, which puts a
``sg13g2_buf_4`` beside a driver that still misses its load limit on the
extracted wires and stops its repair rounds once nothing is left. Both
levels gave SIGNOFF PASS with ``signoff run ... --release``, every own
check passed and ``make release`` ended with status 0. Commit cfd56fa is
therefore release 1.0.

Stages
======

The start times are those that ``make signoff`` prints (UTC, 26 December).

=============================================  ========  =======
Step                                           Start     Minutes
=============================================  ========  =======
partition flow and views                       08:24:37  11
partition sign-off, beside the top's flow      08:35:43  4
top flow, ECO and hand-off                     08:35:43  59
top sign-off                                   09:34:29  17
read latency                                   09:51:25  0.1
withdrawn macro                                09:51:33  3
TopMetal2 spacing                              09:54:08  0.1
own checks                                     09:54:12  18
end, status 0                                  10:11:50
=============================================  ========  =======

Verdicts
========

The last lines of the two sign-off runs::

   SIGNOFF PASS pxi_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pxi_top: 31 passed; not applicable: frozen, rebuilt, faults

``lock`` passed at both levels, and ``record`` found 12 figures of the
partition and 14 of the top within their tolerances of ``runs/signoff.csv``,
which then held the figures of run 29. A release cannot rewrite the
record, so after the run the same build was given ``signoff run ...
--record`` for the checks that give the recorded figures (design, bench,
size, placement, routing, parasitics, corners, slack, power, sdc,
constrained, exceptions and goals), and ``runs/signoff.csv`` now holds the
figures of this run.

The top's ECO printed the same lines as trial 3 of run 32::

   eco.tcl: pair_win_end[3] misses a limit on its extracted wire; sg13g2_buf_4 beside its driver u_broadcast_pair01.win_end_out\[1\]$_DFF_PN0_
   eco.tcl: round 1, 8 cells new or resized, 17 nets to route again
   eco.tcl: round 2, 1 cells new or resized, 2 nets to route again
   eco.tcl: round 2 leaves no load, transition, fanout or setup miss

The final DEFs of both levels are identical to those of run 32's trial
build, and the partition's is identical to run 30's.

Figures
=======

The table gives the figures of both levels' reports, slack in ns.

=================================  ===========================  ===========================
Figure                             ``pxi_channel``              ``pxi_top``
=================================  ===========================  ===========================
setup, func, slow / typ / fast     +0.215 / +1.614 / +2.404     +0.235 / +1.564 / +2.119
hold, func, slow / typ / fast      +0.225 / +0.111 / +0.040     +0.161 / +0.099 / +0.047
setup, shift, slow / typ / fast    +22.22 / +22.83 / +23.15     +4.519 / +6.571 / +7.669
load, slew, fanout                 no violation                 no violation
DRC                                0 markers, 590 rules         0 markers, 590 rules
LVS                                0 opens, 0 shorts            0 opens, 0 shorts, 0 ports
IR drop, VDD / VSS                 0.064% / 0.052%              0.067% / 0.100%
utilization                        52.0%                        59.0%
cells, synthesis / placed          11,586 / 13,723              8,375 / 15,016
cell area                          186,079 um2                  343,101 um2
power, workload                    8.21 mW                      55.89 mW
clock slew at register pins, typ   76 ps                        98 ps
worst antenna ratio (router)       159.91 / 200                 158.50 / 200
coverage, lines / branches         100% / 97.2%                 99.8% / 97.8%
mutants, all / control             26 of 30 / 15 of 20          30 of 30 / 18 of 20
=================================  ===========================  ===========================

Sign-off left out the kit's extra DRC rules at both levels (``note: the
kit's extra rules were not run: this is a release of over 10,000 cells``).
They were run after the release on the same layouts, as recorded in the
section below.

Own checks
==========

The own checks of ``make signoff`` gave the results below.

=========================  ==============  ================================================
Check                      Result          Figure
=========================  ==============  ================================================
read latency               pass            4 cycles, limit 4
withdrawn macro            pass            absent from 62 views
TopMetal2 spacing          pass            6.000 um closest wide pair
scan shift                 pass            12 chains, 8 x 432, 718, 718, 718, 717 flops
four-state reset run       pass            RTL and final netlist
flat timing                pass            setup +0.108 ns (func, slow), hold +0.047 ns
                                           (func, fast)
outlines and utilization   pass            partition 1.391:1 and 52.0%, top 2.500:1,
                                           channels 60.00 um
IR sum                     pass            VDD 0.131%, VSS 0.152%, limit 3%
strict antenna             pass            0 markers, deck ran in 875 s
=========================  ==============  ================================================

Flat timing's worst setup path runs from the core reset synchronizer to
``u_channel0/u_resampler.pair[38]`` (``RESET_B``), where run 30 read
-1.233 ns. The clock at the partitions' ``clk`` pins reached 0.182 ns of
transition at most (slow) and 0.131 ns (fast), with rising arrivals of
2.039 to 2.436 ns (slow) and 0.909 to 1.139 ns (fast).

Line-buffer SRAM slack
======================

After the run, ``scripts/sram_read_slack.tcl`` read the partition's sign-off
database, parasitics and constraints of ``func`` at the slow corner and
then at the fast corner, and printed the worst slack at each pin group of
the four line-buffer macros (the rebank change record, section 5)::

   sram_read_slack: A_DOUT 64 pins, setup 2.151 ns, hold 5.686 ns
   sram_read_slack: A_ADDR 36 pins, setup 7.728 ns, hold 0.384 ns
   sram_read_slack: A_MEN 4 pins, setup 7.238 ns, hold 0.518 ns
   sram_read_slack: A_REN 4 pins, setup 7.623 ns, hold 0.437 ns
   sram_read_slack: A_WEN 4 pins, setup 7.677 ns, hold 0.823 ns
   sram_read_slack: A_DIN 64 pins, setup 7.344 ns, hold 0.261 ns

   sram_read_slack: A_DOUT 64 pins, setup 6.926 ns, hold 2.047 ns
   sram_read_slack: A_ADDR 36 pins, setup 8.890 ns, hold 0.080 ns
   sram_read_slack: A_MEN 4 pins, setup 8.672 ns, hold 0.140 ns
   sram_read_slack: A_REN 4 pins, setup 8.811 ns, hold 0.119 ns
   sram_read_slack: A_WEN 4 pins, setup 8.849 ns, hold 0.285 ns
   sram_read_slack: A_DIN 64 pins, setup 8.774 ns, hold 0.051 ns

Hand-off
========

``make handoff`` wrote the 16 views of both levels. Its manifest::

   # Generated by make handoff (scripts/handoff.sh); do not edit
   # commit cfd56fa, run make release at commit cfd56fa, written 2026-12-26T09:34:33Z
   file                                            bytes  sha256
   pxi_channel/pxi_channel.gds                  18536106  607721bf4762ecd15f6da8ca950656ff5230c4d93515b0b96a1614e8e6fb31f7
   pxi_channel/pxi_channel.lef                     66312  3dafdcfb701e1da214b04313553848bcd1ff0c71ad877449799bb7d7a7d3f6dc
   pxi_channel/pxi_channel.sdc                      3793  96dffdc15a971a8cb1273f5a9fe310715af2f0c90ffe9ddf47e56d071903b7aa
   pxi_channel/pxi_channel.spef                 12551361  f014a0c15985fc25b485b91c44d534f425911390651ff4d0bb8a5349903f098f
   pxi_channel/pxi_channel.v                     1426920  1b55a22a40796b3c29b3f16e6b6a356bcd5ac01e3e87f10bc6664b31f0da79d1
   pxi_channel/pxi_channel_fast.lib               106551  a4ca24254608c8edeb2a9fdd89a24bf5630bfbcee3774bd786c8e4b822668504
   pxi_channel/pxi_channel_slow.lib               106538  45e9716ebb2d3724880ad33bab6fdee65ae746009d6cba19c7eb40f06463243f
   pxi_channel/pxi_channel_typ.lib                106537  9673acb92fab7b18d87c4fb5ccab75f73acb71794e7cb056dd9222295b561293
   pxi_top/pxi_top.gds                          84317344  c88be41eb4a8bbf5949977c714e53b2a17bbb6fc21baadf60e5406a22c146ce6
   pxi_top/pxi_top.lef                             84184  03c90cbb6dcaea1e273fb0c8227ffc14486bf4587b3a40f06f2ce7dffcac0f3d
   pxi_top/pxi_top.sdc                              8590  19f1b5e6d4a19b33efa564f32ce70310717526510a375141b382f51bbee3c4a0
   pxi_top/pxi_top.spef                         32171321  113132bef4fc9506499faae483b2027cac2e50da7c55fe98a475d8955526e3ab
   pxi_top/pxi_top.v                             2103366  a4c61cfe6afcaa10ebdd63037e8c70d51e5cd84b0bb4d05958118738ebb89c8f
   pxi_top/pxi_top_fast.lib                       113794  b7b5dee7f954135aa8ee18998469bb10cb2750cbcc46b0573cef61d04597c38b
   pxi_top/pxi_top_slow.lib                       113794  1aeb0cd49502a3031a25a77b9433d3be622eda662a647e19068d73625590ae11
   pxi_top/pxi_top_typ.lib                        113793  ebcd0885b76a6def99c5159bccb2ada795c15ec38b2bfb96fa9e647c680e172d

The partition's LEF, SDC, netlist and Liberty views have the checksums of
run 30. Its GDS and SPEF differ in their date lines.

Extra DRC rules
===============

After the release, ``signoff run signoff/pxi_channel.toml --only drc`` on
the same build ran 862 of the kit's rules, the extra ones included, on the
partition's layout and found no marker (567 s).

For the top, the extra rules ran in the sign-off run without ``--release``
on run 32's trial build (``make signoff-top``), whose layout as sign-off
exported it is identical to this run's. That run gave SIGNOFF PASS (30
checks, ``lock`` not applicable) and its DRC ran 862 rules with no marker
in 11,262 s.

Not checked
===========

The kit's density rules were not run by sign-off at either level (``note:
density was not checked``), since the flow adds no metal fill.

Within the limits, 4 of 30 mutants and 5 of 20 control mutants survive the
partition's draw, and 2 of 20 control mutants the top's. The verification
document gives the reason for each (section 6).
