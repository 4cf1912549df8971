===========================
Whole sign-off of the top
===========================

This run is the top's whole sign-off on the ECO database of run 20, with
the decks, in both modes and at the slow, typical and fast corners. The
partition entered through its abstract and, for the decks, as the GDS that
passed its own whole run (run 07).

.. code-block:: text

   signoff run signoff/pxi_top.toml --record
   PASS  bench        13 of 13 items passed, 11 s
   PASS  coverage     3 of 3 items passed, 26 s
   PASS  antenna      1 of 1 items passed, 50 s
   PASS  electrical   19 of 19 items passed, 72 s
   PASS  slack        42 of 42 items passed, 74 s
   PASS  gatesim      20 of 20 items passed, 95 s
   PASS  mutants      2 of 2 items passed, 219 s
   PASS  ir           2 of 2 items passed, 264 s
   PASS  lvs          12 of 12 items passed, 632 s
   PASS  drc          3 of 3 items passed, 10149 s
           note: density was not checked
   SIGNOFF PASS pxi_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The run took 3 hours, nearly all of it in the extra rules of the DRC deck,
which run on one core each. On run 19's GDS the same deck was timed part
by part beside this run: the latch-up part (LU.c, LU.c1) took 10,462 s and
the front-end part 6,031 s, and every part found no marker. With
``patience = 3`` neither reached its time-out.

Figures
=======

The main figures of the run are below, per mode and corner where sign-off
gives them.

==========================  ============  ============  ============
Figure                      slow          typical       fast
==========================  ============  ============  ============
setup, func                 +0.106 ns     +1.613 ns     +2.150 ns
hold, func                  +0.140 ns     +0.097 ns     +0.039 ns
setup, shift                +4.669 ns     +6.652 ns     +7.714 ns
hold, shift                 +0.140 ns     +0.097 ns     +0.039 ns
==========================  ============  ============  ============

==================================  ===========================================
Figure                              Value
==================================  ===========================================
DRC markers                         0 (862 rules, main deck and extra rules)
LVS                                 0 opens, 0 shorts, 0 port faults, 665,556
                                    instances and 15,077 nets compared
static IR drop                      VDD 0.064%, VSS 0.081% (limit 1.5%)
mutants                             30 of 30 over all modules, 18 of 20 in
                                    control logic
coverage                            99.8% of lines, 97.8% of branches
gate-level runs                     20 of 20, from three random starts and all
                                    ones
``line_cycles``                     4,121 (limit 4,200)
utilization                         59.1% (cells and SRAMs over the core)
die                                 3,988.32 x 1,595.16 um
power, workload                     56.0 mW
==================================  ===========================================

``--record`` wrote the top's rows of ``runs/signoff.csv``.

Own checks
==========

``make own-checks`` ran on the same database afterwards: scan shift
through all twelve chains, the four-state reset runs on the RTL and the
final netlists, flat timing of both levels (worst setup +0.113 ns in func
at the slow corner, worst hold +0.001 ns at the fast corner inside
``u_channel1``, +0.048 ns at the partition boundary), outlines and
utilization, and the IR sum over both levels. ``make top-grid-check`` and
``make top-withdrawn-check`` passed on the final GDS and databases.

Not checked
===========

The density rules were not run (``note: density was not checked``),
since the flow adds no metal fill. The two control mutants that survive
are the retry of a table access through the wait state and a window
capture enable stuck at 1, both listed with their reasons in the
verification plan. A stricter copy of the kit's antenna deck, which counts
each layer's metal only until a diffusion joins the net, was run by hand on
the final GDS and marked three top-level nets at ratios of 200.2, 200.9 and
210.8 against 200 (Ant.b). OpenROAD's antenna check, which sign-off uses,
passes them, and they were not repaired.
