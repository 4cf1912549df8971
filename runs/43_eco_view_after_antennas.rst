=============================================================
Run 43: why the top ECO's timing view is better than sign-off
=============================================================

The top's ECO ends its repair rounds on the routed wires when its own
view shows no miss. In the release (run 41) that view gave +0.10 ns of
setup and +0.12 ns of hold after the second round, and sign-off then
read +0.007 ns and +0.062 ns at the slow corner. Run 40 had met a gap of
the same kind as a hold miss (-0.075 ns in sign-off where the ECO read
0.00 ns).

Method
======

Two checks ran on 27 December, on copies of the release build.

1. The flow's timing session (ORFS ``run`` with the top's configuration)
   loaded the release's final database, once with both corners and once
   with the slow corner alone, and read sign-off's parasitics, and then
   the ECO's own extraction of the same database (the kit's rules file,
   capacitance scaled by 1.12 and 0.88). A further session took the
   76 margin diodes out of the database before timing.
2. The release's ECO ran again on a copy of its build (commit cbb75dc's
   ``flow/pxi_top/eco.tcl`` with probes added, 8 threads, 08:08 to
   08:45 UTC). Each probe reported the worst paths of each corner, once
   after each round on the routed wires and once after the antenna
   rounds. The probed script was not committed.

Results
=======

On the final database the flow's session gave exactly sign-off's slack
with either set of parasitics, and the two extractions were equal net by
net (total capacitance and resistance of all 14,416 nets). Without the
margin diodes the slack changed by 1 ps.

The probes placed the whole gap in the antenna rounds, which come after
the ECO's last timing view (slow corner, ns):

=========================================  ===================  ======================
Figure                                     After round 2        After antenna rounds
=========================================  ===================  ======================
hold, worst, ``clk``                       +0.119               +0.062
hold, ``u_broadcast_channel3``             +0.160               +0.062
``rd_index_out[0]`` (scan data)
setup, worst, ``clk``                      +0.116               -0.030
=========================================  ===================  ======================

The setup figures are those of the ECO's session, with both corners
loaded, which delays ``cfg_clk`` paths such as the AXI4-Lite write
address to ``u_tables.map_address[3]`` (sign-off: +0.007 ns). The hold
path's launch clock came 0.107 ns earlier after the antenna rounds:
``clkbuf_2_3_0_clk`` took 0.259 ns in place of 0.344 ns, because its input
net ``clknet_1_1_3_clk`` (a trunk net of the macro tree) had got a margin
diode in the first antenna round and had been routed again, and its
extracted capacitance fell from 208.5 fF to 132.1 fF. The capture clock
changed by 9 ps.

Cause
=====

The antenna rounds route every net that gets a diode again, clock trunk
nets among them, and nothing is timed or repaired after them. A trunk net
that comes out shorter or longer moves every register behind it, here by
about 0.1 ns, and the ECO's margins (0.12 ns of hold) absorbed it in this
release. The cause of the old difference is thus found. Not changed in
release 1.2: a next revision should time and repair again after the
antenna rounds, or give clock nets their diodes without routing them
again.
