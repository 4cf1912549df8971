================================================
Run 32: ECO limit buffers on the build of run 30
================================================

Run 31 left one capacitance violation on the routed top, 337.3 fF on
``u_broadcast_pair01.win_end_out[1]`` against the 300 fF of its
``sg13g2_sdfrbpq_1``. The net (``pair_win_end[3]``) runs from the broadcast
register at x 1,396 um to the top's broadcast registers of channels 0 and 1
at x 795 and 1,577 um. OpenSTA on run 31's final database, with the
wires extracted as the ECO extracts them, gave 0.33 pF of wire and 2.12 ns
of transition at the driver at the slow corner (that database was later
overwritten, and the probe's log is not kept). ``repair_design`` reported the
violation in each round, counted the net as repaired and changed nothing,
because it sizes and buffers without a model of the extracted wires::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0036] Found 1 capacitance violations.

Commit cfd56fa changes the ECO's repair rounds on the routed wires in three
ways. Each net whose driver still misses its load or transition limit after
``repair_design`` gets a ``sg13g2_buf_4`` (1.2 pF) beside the driver. A round
routes again every net whose pins changed, as well as the nets of new and
resized cells, and ``repair_timing`` removes no buffer in a round. The rounds
stop once no load, transition, fanout or setup miss is left, at most four.

Each trial ran the ECO stage on a copy of run 30's build from its routed base
stage (``make top-final`` with that stage taken as current), followed by
sign-off's corners, parasitics, slack, clocks, electrical, antenna, routing and
placement checks. The trials ran on uncommitted versions of the ECO script,
and the third one is the script of commit cfd56fa. Each trial's flow log
overwrote the one before, so the lines quoted for trials 1 and 2 were read
from their logs at the time and are not kept.

Trials
======

The three trials of the ECO went as follows.

1. Limit buffers, with the rounds as in run 31. Round 2's ``repair_timing``
   removed two buffers (``RSZ-0059``), the round counted no changed cell and
   ended the rounds, and the antenna step then stopped with signal 11.
2. Rounds that route every net whose pins changed, and no buffer removal.
   Round 2 left setup at +0.12 ns and no limit miss, and round 3 stopped in
   ``repair_design`` with ``[ERROR RSZ-0074] Failed to build tree from
   global routes for pin 'fanout586/X'``.
3. Rounds that stop once nothing is left (the script of cfd56fa). Two rounds ran,
   and sign-off then passed the checks that were run.

Whether the wires missing from the removed buffers' nets caused the crash
of trial 1 was not checked. The rounds no longer remove buffers, and they
route every net whose pins change.

The ECO of trial 3 printed::

   eco.tcl: pair_win_end[3] misses a limit on its extracted wire; sg13g2_buf_4 beside its driver u_broadcast_pair01.win_end_out\[1\]$_DFF_PN0_
   eco.tcl: round 1, 8 cells new or resized, 17 nets to route again
   worst slack max -0.93
   fanout5674/X                            0.30    0.37   -0.07 (VIOLATED)
   eco.tcl: round 2, 1 cells new or resized, 2 nets to route again
   worst slack max 0.12
   eco.tcl: round 2 leaves no load, transition, fanout or setup miss
   FIGURE antenna_worst_ratio 158.50

As in run 31, the first round's fanout buffer on the core reset tree came
out overloaded once routed, and the second round sized it up.

Figures
=======

The sign-off figures of run 31 and trial 3 are compared below.

=================================  ===============  ===============
Figure (sign-off)                  Run 31           Run 32, trial 3
=================================  ===============  ===============
setup, func, slow                  +0.216 ns        +0.235 ns
hold, worst corner                 +0.048 ns        +0.047 ns
capacitance over 300 fF            1 pin            none
cell area                          343,089 um2      343,101 um2
wire length                        1,987,225 um     1,986,157 um
=================================  ===============  ===============

Whole sign-off and own checks on the trial build
================================================

The trial build was then checked out at commit cfd56fa and given the
hand-off, both levels' sign-off without ``--record`` and the own checks,
side by side with the release run. The copy does not lie beside the locked
limits, so ``lock`` was not applicable. The results are below.

=========================  ===================================================
Check                      Result
=========================  ===================================================
``pxi_channel`` sign-off   SIGNOFF PASS, 29 checks, setup +0.215 ns and hold
                           +0.040 ns as in run 30
``pxi_top`` sign-off       SIGNOFF PASS, 30 checks, DRC with 862 rules
                           (the extra ones included) in 11,262 s
``make check-antenna``     PASS, ``FIGURE antenna_strict_markers 0`` (897 s)
``make check-flat``        PASS, setup +0.108 ns (func, slow) on the core reset
                           synchronizer into ``u_channel0``, hold +0.047 ns
                           (func, fast)
scan, reset, outlines      PASS
read latency               PASS, 4 cycles
withdrawn macro            PASS, 62 views
``make top-grid-check``    PASS, 6.000 um
=========================  ===================================================

On the same reset path run 30 had read -1.233 ns of flat setup. The top's
sign-off here is not a release run, so its DRC ran the kit's extra rules
too, and ended at 11:54 with no marker::

   PASS  drc          3 of 3 items passed, 11262 s
   SIGNOFF PASS pxi_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

``make top-grid-check`` rebuilt the top's routed base stage and the ECO
before it measured, because the flow settings' section that holds
``ECO_REPAIR_ROUNDS`` had changed since the base stage was routed. The
rebuilt ECO printed the same lines as trial 3, and ``make check-flat``
read the rebuilt databases. ``make check-ir`` passed after the top's
sign-off ended.
