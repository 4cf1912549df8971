=======================================================
Run 31: ECO repair rounds on the build of run 30
=======================================================

The ECO stage of commit 21fc13c, which repeats its repair on the routed
wires until a round changes nothing (at most three rounds), was run on a
copy of run 30's build, from the same routed base stage (``make top-final``
with that stage taken as current). Sign-off was then run on the result for
the timing, electrical, antenna, routing and placement checks only. No whole
run has been made with this ECO.

The ECO printed these lines after its routing::

   eco.tcl: round 1, 7 cells new or resized on the routed wires
   eco.tcl: after repair round 1 on routed wires
   worst slack max -0.75
   eco.tcl: round 2, 2 cells new or resized on the routed wires
   eco.tcl: after repair round 2 on routed wires
   worst slack max 0.13
   eco.tcl: round 3, 0 cells new or resized on the routed wires
   FIGURE antenna_worst_ratio 158.50

The second round inserted a buffer on the overloaded reset fanout net and
sized up one cell, which closed the reset tree. One capacitance violation
was left: the third round's ``repair_design`` found it and changed nothing.

=================================  ===============  ===============
Figure (sign-off)                  Run 30           Run 31
=================================  ===============  ===============
setup, func, slow                  -0.761 ns        +0.216 ns
recovery, func, slow               -0.483 ns        met
hold, worst corner                 +0.048 ns        +0.048 ns
capacitance over 300 fF            2 pins           1 pin
=================================  ===============  ===============

The remaining item::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_broadcast_pair01.win_end_out[1]$_DFF_PN0_/Q 337.3 fF (at most 300)

It fails at the typical corner too (302.6 fF) and in ``shift``. Run 26's
layout had it under the limit, so it follows from the routes that this
layout took. Each round's ``repair_design`` printed ``[WARNING EST-0027] no
estimated parasitics. Using wire load models.``, found the violation and
made no change. Whether the missing estimate is why it left this net was
not checked. The
next step is to read the resizer's view of that net (its load, its wire and
whether a buffer fits near the driver) before the next whole run.

Not run here: sign-off's other checks, the hand-off and the own checks.
