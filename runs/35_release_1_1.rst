=====================================================
Run 35: release 1.1 (55f8e82), every level passes
=====================================================

``make release`` was run on a fresh clone of commit 55f8e82 with an empty
``build/``, beside the locked limits, from 18:53 to 20:36 UTC on 26
December (1 h 43 min), and ended with status 0. It built both levels from
their RTL to GDS, the release 1.0 top included, changed that top with
``eco/dropped_clear.tcl``, ran ``signoff run ... --release`` on
``pxi_channel``, ``pxi_top`` and ``pxi_top_eco``, wrote the hand-off views
and ran every own check on the changed top. All three configurations gave
SIGNOFF PASS, and commit 55f8e82 is therefore release 1.1.

Stages
======

The start times are those that ``make signoff`` prints (UTC).

===================================================  ========  =======
Step                                                 Start     Minutes
===================================================  ========  =======
partition flow and views                             18:53:20  10
partition sign-off, beside the top's flow            19:02:53  3
top flow, release 1.0 ECO, change and hand-off       19:02:53  59
sign-off of both tops, side by side                  20:02:04  16
own checks on the changed top                        20:18:05  18
end, status 0                                        20:36:09
===================================================  ========  =======

Sign-off
========

The verdicts were these::

   SIGNOFF PASS pxi_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pxi_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pxi_top_eco: 33 passed; not applicable: rebuilt

The changed top's own items include these lines of its report::

   frozen   ports, placement, clock_tree, pins, pin_order, outline: 0 changes
   goals    cells_added: 32 (at most 40); nets_rerouted: 328 (at most 394); cells_moved: 0 (at most 0)
   equiv    2872 of 2872 registers' next states proved equal to the synthesised netlist
   faults   7 of 7 caught by bench:run/test=clear_cancel,cases=cases
   mutants  30 of 30 caught; control 18 of 20 caught
   record   14 of 14 figures within their tolerance of runs/signoff.csv

Its slack figures, with release 1.0's top of run 33, are below (ns).

===========================  ==========================  ==========================
Slack                        1.0, slow / typ / fast      1.1, slow / typ / fast
===========================  ==========================  ==========================
setup, ``func``              +0.235 / +1.564 / +2.119    +0.226 / +1.564 / +2.119
hold, ``func``               +0.161 / +0.099 / +0.047    +0.162 / +0.101 / +0.048
setup, ``shift``             +4.519 / +6.571 / +7.669    +4.514 / +6.570 / +7.667
hold, ``shift``              +0.161 / +0.099 / +0.047    +0.162 / +0.100 / +0.048
===========================  ==========================  ==========================

Own checks on the changed top
=============================

Every own check passed, with the figures below.

============================  ==============================================================
Check                         Result
============================  ==============================================================
read latency                  4 cycles, limit 4, on the patched RTL
withdrawn macro               absent from 70 views of both levels and both tops
TopMetal2 spacing             closest wide pair 6.000 um
scan shift                    12 chains, 432 flops in each partition chain, 718, 718, 718
                              and 717 at the top, every flop on a chain
four-state reset run          pass on the patched RTL and the final netlist
flat timing                   setup +0.096 ns (``func``, slow), hold +0.048 ns (fast);
                              clock at the partitions 0.182 ns slow, 0.131 ns fast at most
outlines and channels         2.50:1 top, 1.391 partition, utilization 52.01%, channels
                              60.00 um
IR drop of both levels        VDD 0.0640% + 0.0665% = 0.1305%, VSS 0.0524% + 0.1000% =
                              0.1524%, limit 3%
antenna rules, merged top     no marker (deck ran in 747 s)
============================  ==============================================================

Release 1.0 and the partition
=============================

The partition's final DEF and release 1.0's final top DEFs, before and
after its ECO, were byte for byte equal to those of run 32, whose layout
equals run 33's, and the final GDS of both levels were equal to run 32's
by KLayout's ``strmcmp``. The hand-off manifest gives the partition's LEF,
netlist, SDC and three Liberty views the checksums of run 33's manifest,
for example::

   pxi_channel/pxi_channel.lef                     66312  3dafdcfb701e1da214b04313553848bcd1ff0c71ad877449799bb7d7a7d3f6dc
   pxi_channel/pxi_channel.v                     1426920  1b55a22a40796b3c29b3f16e6b6a356bcd5ac01e3e87f10bc6664b31f0da79d1

The changed top's final DEF was byte for byte equal to that of run 34, and
its GDS equal by ``strmcmp``. After the run, ``git status`` in the clone
listed no file, so every stage wrote only under ``build/``.

Extra DRC rules
===============

A release above 10,000 cells leaves out the kit's extra DRC rules, so the
three sign-off runs ran 590 rules. The changed top's 862 rules ran in a
sign-off run of their own (``signoff run signoff/pxi_top_eco.toml --only
drc``) on run 34's layout, which equals the release's, from 18:41 to
21:16 UTC (9,403 s), and passed::

   PASS  drc          3 of 3 items passed, 9403 s
   deck: ran 862 KLayout rules; markers in build/signoff_runs/eco_drc/drc

Every rule report of the run held no marker.

Record
======

``signoff run ... --record`` for the checks that give the record's figures
then ran on the release build for each configuration, and left
``runs/signoff.csv`` as committed, since every figure came out as
recorded. The first such run of ``pxi_top_eco`` left out ``frozen``, so
its goals on the ECO's figures could not be judged (``ERROR goals``, "this
run measured no figure cells_added"). It was run again with ``frozen``
and passed its goals.

Not checked
===========

* The density rules (no metal fill).
* The release 1.0 top's own checks were run in run 33 and not again here;
  its sign-off passed in this run.
