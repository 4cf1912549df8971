==================================================
Run 26: release candidate (7a02431), not released
==================================================

``make release`` was run once on a fresh clone of commit 7a02431 with an
empty ``build/``, in a folder beside the locked limits so that sign-off's
``lock`` check had them. It rebuilt both levels from RTL to GDS and ran
``signoff run ... --release`` on each level, the hand-off and every own
check. Everything passed. The commit was not released, because the strict
antenna check that was written afterwards (run 29) fails on this layout.

A first attempt at 78f44f6 ran ``signoff run ... --release --record``,
which sign-off refuses::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release compares its main figures with ``runs/signoff.csv``, so
``make release`` now passes ``--release`` alone, and the figures of this
run were held to the record of run 25.

Stages
======

The start times are those that ``make signoff`` prints (UTC, 26 December).

=============================================  ========  =======
Step                                           Start     Minutes
=============================================  ========  =======
partition flow and views                       02:05:30  10
partition sign-off, beside the top's flow      02:15:02  3
top flow, ECO and hand-off                     02:15:02  50
top sign-off                                   03:04:44  16
read latency                                   03:20:27  0.1
withdrawn macro                                03:20:35  3
TopMetal2 spacing                              03:23:19  0.1
own checks                                     03:23:24  3
end, status 0                                  03:26:35
=============================================  ========  =======

The whole run took 1 h 21 min. In release mode, sign-off leaves out the
kit's extra DRC rules on a design of over 10,000 cells, which had taken
2 h 40 min of the top's run 25.

Verdicts
========

::

   SIGNOFF PASS pxi_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pxi_top: 31 passed; not applicable: frozen, rebuilt, faults

``lock`` and ``record`` passed at both levels. Every figure equals that of
run 25: setup +0.303 and +0.134 ns, hold +0.058 and +0.021 ns (partition
and top), 0 DRC markers (590 rules of the main deck at each level), LVS
clean, IR drop 0.056% and 0.089% at worst, line readout 4,121 cycles, read
latency 4 cycles, withdrawn macro absent from 62 views, TopMetal2 pair
6.000 um, 12 scan chains, flat timing +0.134 ns setup and +0.021 ns hold.
The GDS files have the size of run 25's, and their checksums differ, since
a GDS file carries the time at which it was written.

Why it is not the release
=========================

The strict antenna deck, which counts drawn diodes only, found one net on
the layout of run 25, which this run rebuilt unchanged: ``coef_word[12]``
of ``u_channel0``, at a cumulative ratio of 253.2 against 200 on Metal4
(run 29). Neither sign-off nor the flow's own antenna check could see it,
because the partition's LEF had no antenna areas. The layout was changed,
so this run's figures are superseded by the release run.
