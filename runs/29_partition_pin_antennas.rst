=================================================
Run 29: antennas across the partition pins
=================================================

Sign-off's antenna check runs OpenROAD's checker on the top, where each
partition is its LEF, and that LEF had no antenna areas. The kit's own
antenna deck counts a net as protected by any diffusion that joins it, even
through a metal above the one being judged. Neither could see a top wire
that reaches a partition pin and meets its driver only through a higher
metal. A copy of the kit's deck that counts drawn diodes only
(``scripts/antenna_strict.sh``, now ``make check-antenna``) was run on the
merged top GDS of run 25, which run 26 rebuilt unchanged.

Finding
=======

The deck ran in 822 s and marked one net, at both gates of one cell, on
the four layers from Metal4 up::

   antenna_strict: MARKER Ant.b_Metal4 cumulative ratio 253.2 at (783.5,1087.415;783.5,1087.835;783.63,1087.835;783.63,1087.415)
   antenna_strict: MARKER Ant.b_Metal4 cumulative ratio 253.2 at (783.5,1085.45;783.5,1085.87;783.63,1085.87;783.63,1085.45)
   FIGURE antenna_strict_markers 8
   antenna_strict: FAIL 8 markers

The gates are the input of ``hold1382`` (``sg13g2_dlygate4sd3_1``, 0.109
um2 of gate) in ``u_channel0``, the only load of the partition input
``coef_word[12]``. Inside the partition the net has 0.63, 9.26 and 0.44
um2 of Metal2 to Metal4, a ratio of 94.5. At the top, the net
``ch_coef_word[204]`` leaves the pin on Metal4, runs 82.7 um north, and
joins its driver and its diode ``pin_diode_17`` only through a Metal5
jumper. The diode stood 121 um from the pin. While Metal4 is etched, the
82.7 um of Metal4 and everything inside the partition hang on that gate
alone, a ratio of 158.4 on Metal4 and 253.2 cumulative, against 200.

The top's flow placed a diode beside each partition input before global
routing, but legalization moved them. The rows above the pin fields hold
the port registers and were 98% full. Of the 597 diodes at partition
inputs, 495 stood over 20 um from their pin and 277 over 50 um, at most
140.6 um.

Fix
===

The diode moved inside the partition, and the partition's LEF now says
what is behind each pin.

* ``flow/pxi_channel/input_diodes.tcl`` places a ``sg13g2_antennanp`` on
  the net of each of the 150 input pins, in the row nearest the pin,
  before global routing.
* ``flow/common/abstract_antenna.py`` gives each signal pin of the LEF the
  partial metal area of its net inside, the gate area behind it and the
  diffusion area of its drivers and diodes. A diffusion area counts only
  from the highest layer that the net uses inside. It fails on a partition
  input without a diode, and it writes the top's hand-off LEF as well.
* The top keeps its diodes only beside the top gates that partition
  outputs drive (76 in place of 676).
* ``make check-antenna`` joins the own checks.

Trials
======

Trial 1 (cb7364d) rebuilt the partition and the top in a clone of their
own. The partition passed its whole sign-off (28 checks) with setup
+0.236 ns and hold +0.058 ns. Its edge rows were 92% full, so 132 of the
150 diodes stood over 20 um from their pin, at most 59.6 um. The input
capacitance in the slow Liberty rose by 4.7 fF on average and by 17.4 fF
at most (``coef_word[30]``). The top's routed base stage timed at +0.23
ns (flow parasitics, slow corner), where run 26 had -0.24 ns at the same
stage. The ECO stage then failed: after its full reroute the flow's own
timing read -0.10 ns, and after three antenna rounds one top net,
``coef_data[1]``, stood at 213.5 against 200::

   antenna_ratios: 1.067 213.49/200.00 Cumulative area on Metal3, net coef_data\[1\] at u_broadcast_pair01.coef_word_out\[1\]$_DFF_PN0_/D
   antenna_ratios: FAIL

The ECO now repairs setup on the routed wires beside the electrical
repair, and runs five antenna rounds (d4c3d19). Trial 2 ran that ECO on
the build of trial 1. Its setup repair sized up three cells and took the
flow's setup from -0.10 to +0.09 ns, while the flow's hold read -0.15 ns.
The antenna rounds ended after the third with a worst share of 0.799.
Sign-off on this build, with ``--record``, passed every check but DRC,
which was not run:

=====================================  ==============  ==============
Figure                                 Run 26          Trial 2
=====================================  ==============  ==============
partition setup, slow                  +0.303 ns       +0.236 ns
partition hold, fast                   +0.058 ns       +0.058 ns
top setup, slow                        +0.134 ns       +0.171 ns
top hold, fast                         +0.021 ns       +0.031 ns
top cell area                          347,187 um2     343,760 um2
top wire length                        2,001,487 um    1,981,060 um
top power, workload                    56.14 mW        56.16 mW
=====================================  ==============  ==============

So the flow's hold of -0.15 ns was its own reading of several corners in
one session, and no hold repair was added. The strict antenna check then
failed on another partition input::

   antenna_strict: MARKER Ant.b_Metal3 cumulative ratio 378.4 at (3151.82,1079.855;3151.82,1080.275;3151.95,1080.275;3151.95,1079.855)
   FIGURE antenna_strict_markers 10
   antenna_strict: FAIL 10 markers

The gate is ``hold1381/A`` in ``u_channel3``, on ``coef_word[3]``, whose
diode ``input_diode_47`` was on the net. The top reached this Metal2 pin
on Metal3, and inside the partition the diode, legalized away from the
pin, joined the net only on Metal4. Sign-off's antenna check and the
flow's passed the net, although the LEF gave the diode's area on Metal4
only.

The diodes are now placed under their pins before detailed placement and
fixed there, before the hold buffers take the edge rows. The clock port's
diode comes after the tree, because the tree builder's latency balancing
stopped on a diode on the clock net::

   [WARNING ODB-0047] instance input_diode_12 has no output pin
   Signal 11 received

The clock port's diode is legalized alone before global routing
(``flow/pxi_channel/clock_diode.tcl``). In ``make ci``'s build of the
partition (63cd752), the 149 fixed diodes stand 5 to 25 um from their
pins, counted from the pin to the diode's centre, 7 um of which is the
distance from the die edge to the first row. The release run (run 30) was
the trial of that change on the whole flow: the strict check found no
marker on its merged top layout (786 s), and sign-off's antenna check
passed at both levels. Its top missed setup for another cause (run 30).
