=====================================
Both levels from a clean checkout
=====================================

Commit 52eb52c was cloned into an empty folder outside the working tree
and built with the two commands below, with ``build/`` empty and nothing
taken from the working build.

.. code-block:: text

   make channel-abstract && make top-final

The run took 48 minutes on the machine's 15 cores, with the flow pinned to
8 threads and a top sign-off run with its decks going on beside it. The
partition went from RTL to GDS and its three timing views, and the top from
RTL through routing and the ECO stage to GDS.

Result
======

The clean build's files were compared with those of the working build, from
which runs 07, 20 and 21 were made, by their MD5 sums.

=================================================  ==============
File                                               Compared
=================================================  ==============
partition ``6_final.v``                            equal
partition ``6_final.def``                          equal
partition ``pxi_channel_slow.lib``                 equal
top ``base/6_final.v`` (before the ECO)            equal
top ``base/6_final.def``                           equal
top ``base_eco/6_final.v``                         equal
top ``base_eco/6_final.def``                       equal
=================================================  ==============

The ECO log repeats the figures of run 20 (``worst slack max -0.62`` before
and ``0.06`` after the repair, three buffers at table SRAM outputs).

Not run
=======

``make handoff`` and ``make signoff`` were not run in the clean folder, so
the top's timing views, the hand-off copy, the sign-off runs and the own
checks there were not made. ``make handoff`` was run in the working build
after ``make top-abstract``, and wrote all sixteen views of both levels.
The GDS files were not compared.
