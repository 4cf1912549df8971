=====================================================
Run 42: the top ECO's RSZ-0074, reproduced and traced
=====================================================

The top's ECO stopped twice in a third repair round on the routed wires,
in run 32 (on ``fanout586/X``) and in an attempt of run 40 with a hold
margin of 0.15 ns::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout573/X' and net 'net572' at grid (867600, 1198800): found route to 1 pins, expected 8

This run repeated the attempt of run 40 on a scratch copy of the
candidate's build: commit 0a19a01's ``flow/pxi_top/eco.tcl`` with its
hold margin set back to 0.15 ns and with tracing added, on the
candidate's ECO input (``6_0_eco_in.odb``, the final database of the
top's base flow), 8 threads, 27 December. The traced script was not
committed. It recorded the location, master and placement status of
every instance at the start of each round, after the repair, after
detailed placement, after the incremental global route and at the end of
the round, the nets that each round routed again, and the global routes
that the router held (``write_guides``) at the start and at the end of
each round.

Result
======

The first two runs, 05:45 to 06:21 and 06:25 to 07:00 UTC, stopped with
the line above, on the same net and grid point, in the third round. Their
first two rounds made 517 and 18 cells new or resized. The trace of the net was
this:

* ``net572`` is driven by ``fanout573`` (``sg13g2_buf_1``, made by the
  base flow's repair) and has eight loads, all ``sg13g2_nand2`` cells,
  within about 33 x 47 um. None of its nine cells moved, changed master or
  changed pins in either round, and neither round routed the net again.
* The global route that the router held for the net was the same 30
  boxes at every step, the boxes of the ECO input's guides. Traced by
  hand over its g-cells, it is a tree that reaches the g-cell of every
  pin: Metal2 and Metal3 down from the driver's g-cell to five loads,
  Metal4 up to two, and one load in the driver's own g-cell.

The guides were therefore neither stale nor incomplete. A third run
(08:08 to 08:39 UTC, the same script without the tracing) turned on the
resizer's debug output for ``repair_net`` at level 2 in the third round
only. At that level the resizer prints, for each net that it examines,
every pin with its g-cell and, as its source reads, every segment of the
global route that it walks. It
examined 41 nets, the eight loads' own output nets among them, and for
none of them did it list a route segment: it read empty global routes.
``net572`` was the first of them with a load in the driver's own g-cell
(``_5543_/B`` at 867600, 1198800 on Metal1, as the driver). An empty
route reaches that load only, which gives "found route to 1 pins,
expected 8". A net whose loads all lie in other g-cells finds none, and
the resizer then falls back to a Steiner tree without a message.

In the third round the resizer thus read no global routes, although the
router's guides, written right after the round's ``global_route
-start_incremental``, held them. Why the two differ was not found; the
error is in the tools, not in the rounds' routing of changed nets.

Consequence
===========

The ECO keeps its handling: on RSZ-0074 the global routes are made anew
for every net and the repair runs again (commit 2f0b2da), which gives the
resizer routes to read. The release (run 41, hold margin 0.12 ns) ended
its rounds after the second, so the error could not arise there.
