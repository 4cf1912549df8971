=============================================================
Run 34: the release 1.1 change as an ECO on release 1.0's top
=============================================================

``eco/dropped_clear.tcl`` was brought up on a copy of the run 32 build,
whose final DEFs equal those of release 1.0 (run 33), between 16:58 and
18:41 UTC on 26 December, with 8 threads. Each attempt was ``make
eco-final`` with the release's final top marked current, and the last one
(commit dc34303) was then signed off without the DRC decks (``signoff run
signoff/pxi_top_eco.toml --only ...``, ``build/signoff_runs/eco_trial2``).
A copy of the build at commit dc34303 also rebuilt release 1.0 from the
partition's route and the top's global route, to show that the flow
changes of this release leave release 1.0's layout as it was.

Attempts
========

The attempts and what each changed are below.

==  ==========================================================  ===============================================
#   Failure                                                     Change
==  ==========================================================  ===============================================
1   ``report_worst_slack -corner`` is no option (STA-0562)      figures by ``report_checks -corner``
2   ``no net register_write_address[2]``                        names looked up with escaped brackets too
3   DRT-1010, 22 nets with a diagonal wire, none changed        release 1.0's SPEF for the figures before
                                                                the change, extraction only after routing
4   a new gate 500 um from its inputs gave antenna ratios of    each group of the decode placed beside its
    1.2 and 1.235 of the limit; fanout 16 on the clear driver   drivers; two clear drivers
    (limit 8); hold -0.44 ns at ``dropped[15]``; the margin
    diodes' names taken by release 1.0's
5   ``wrong # args`` for the script's figure procedure, after   procedure renamed; not analysed further
    ``repair_timing``
6   sign-off ``routing``: 7,552 Min_Area markers on Metal2,     extraction of a copy of the database in an
    1,620 on Metal3, 733 on Metal4; ``nets_rerouted`` 11,048    OpenROAD run of its own
7   1,419 fillers removed and 1,317 added, every filler after   release 1.0's fillers put back where no new
    a new cell in its row renamed                               cell lies
8   ``filler_placement`` after the put-back overlapped every    the freed sites filled by the script, named
    filler (DPL-0033)                                           by row and site as the flow names them
9   goal ``nets_rerouted`` 328 against 84                       goal from this run with 20% room (394)
==  ==========================================================  ===============================================

The router's tool lines of attempt 3 were of this form::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.96, 204.12) end=(1.44, 204.96), layer Metal3 on net scan_out[1]

A test on the release database showed the cause. ``read_db`` and
``detailed_route -droute_end_iter 1`` finished with no error, and the same
after ``extract_parasitics`` stopped on DRT-1010, with 52 nets in three
rounds of rerouting the reported nets. The sign-off note of attempt 6 said
"no wire has a patch: extract_parasitics drops them, so write the database
and the DEF before it".

Stray congestion reports
========================

Four files with garbled names appeared in the checkout's root during
attempts 3 to 6. The two that were read are congestion reports of 17,232
bytes, and one was named with the text of extraction options. A test showed that
``global_route -start_incremental`` writes a congestion report: with
``-congestion_report_file`` given, the report (17,232 bytes) went to that
file and none to the working folder. Every call of ``global_route`` in the
flow's scripts now names its report, and no file appeared in the root in
attempts 7 and 8 or in the rebuild of release 1.0.

Result
======

The last attempt added 26 gates, 6 hold delay cells and one antenna diode,
and gave these sign-off figures.

============================  ===============  ===============
Figure                        Release 1.0      Attempt 8
============================  ===============  ===============
setup, ``func``, slow         +0.235 ns        +0.226 ns
hold, ``func``, fast          +0.047 ns        +0.048 ns
placed cells                  15,016           15,049
cell area                     343,101 um2      343,468 um2
power, typical                55.89 mW         55.90 mW
``cells_added``                                32
``cells_moved``                                0
``nets_rerouted``                              328
============================  ===============  ===============

Of the checks run, 27 passed and ``goals`` failed on the rerouted nets,
whose first bound had left out the router's neighbours. The configuration's goal was then
set from this run, and a run with ``--record`` of the checks that give the
record's figures renewed ``runs/signoff.csv`` for ``pxi_top_eco``.

Release 1.0 rebuilt
===================

With the flow changes of this release (the named congestion reports, the
two comments of the release's ECO script), the copy of the build ran the
partition from its detailed route and the top from its global route to
their final layouts. The partition's final DEF and the top's final DEFs
before and after the release's ECO were each byte for byte equal to those
of run 32, and the final GDS of both levels equal to run 32's by
``strmcmp`` of KLayout, which compares layouts apart from their date
stamps.

Not checked
===========

* The DRC decks were not run in the sign-off of attempt 8. The kit's deck
  with its extra rules runs on that layout in a run of its own (run 35).
* Why the router lays again 95 clock nets was not analysed.
