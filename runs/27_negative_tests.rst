======================================================
Run 27: negative tests of the benches and read latency
======================================================

The failing runs given in sections 4.3 and 5 of *barinas-pxi top-level
verification* were made once more on a fresh clone of commit 78f44f6, in a
folder of its own outside the working tree. Each bad input was a changed
copy under ``build/neg`` of that clone, and the checked-in files were left
as they were. Every bad input of those two sections failed as the document
describes, and where it quotes a line or a value, the same one was printed.
The document does not name the changed word, line or ``DROPPED`` read of
the case files, so those below were chosen for this run.

The benches were built directly with Verilator 5.046, with the options of
``scripts/read_latency.sh`` (``--binary --timing --timescale 1ns/1ps
-DFUNCTIONAL``, the kit's cell and SRAM models, the files of
``designs/pxi_channel.json`` or ``design.json``), and run with
``+test=NAME +period_ns=10``. The sign-off command was not used. Both
benches call ``$error`` on a failed check, which stops a Verilator run, so
each bad run ended at its first ``BENCH FAIL`` line with status 1.

Good inputs
===========

The unchanged benches were run first on the same builds:

==========================  ======  ======================================================
Run                         Status  Result
==========================  ======  ======================================================
partition, ``traffic``      0       ``BENCH PASS``, 21,215 pixels checked
partition, ``resets``       0       ``BENCH PASS``, 13,602 pixels checked, 67 cut
top, all ten runs           0       ``BENCH PASS`` each, ``FIGURE line_cycles 4121``
``read_latency.sh``         0       ``read latency: 4 cycles, limit 4``, 98,304 reads
tracker cases regenerated   0       all five case files equal to the checked-in ones
==========================  ======  ======================================================

The last row is the generator run unchanged (``python3
tests/cases/generate.py tracker`` in a copy of ``model/`` and
``tests/cases/``). Its output was identical to the files in
``tests/cases/tracker``, so the changed models below differ from the
checked-in cases only by their own change.

Partition bench
===============

Two copies of ``tb/pxi_channel_tb.sv`` were built, each with one constant
of the specification's arithmetic changed:

* ``resample``: ``(total + 8192) >>> 14`` made ``(total + 4096) >>> 14``.
* ``normalize``: ``(sum * recip + 2048) >>> 12`` made ``(sum * recip + 2047) >>> 12``.

Each copy ran both tests (``build/neg/channel_NAME/obj/sim +test=traffic
+period_ns=10``, then ``+test=resets``):

=====================  ========  ======  ==================================================
Copy                   Test      Status  First failing line
=====================  ========  ======  ==================================================
rounding 4,096         traffic   1       ``BENCH FAIL pixel 121f, expected 121e (test
                                         traffic, edge 748)``
rounding 4,096         resets    1       ``BENCH FAIL pixel 3c92, expected 3c91 (test
                                         resets, edge 161)``
normalizer 2,047       traffic   1       ``BENCH FAIL pixel 92e0, expected 92df (test
                                         traffic, edge 32378)``
normalizer 2,047       resets    1       ``BENCH FAIL pixel 6392, expected 6391 (test
                                         resets, edge 16420)``
=====================  ========  ======  ==================================================

The traffic lines are those that the document quotes. For the normalizer
constant it names only the traffic run, and the resets run failed as well.

Read latency
============

A copy of the RTL had one more register stage in ``pxi_line_buffer``:
``read_valid``, ``read_half`` and ``read_index`` were registered once
(``read_valid_stage``, ``read_half_stage``, ``read_index_stage``) before
``read_row`` and ``read_bank``. The line buffer's own assertion was moved
with it, to ``tap_valid == read_history[4]`` on a history one bit longer.
The script was run on that copy::

   READ_LATENCY_WORK=build/neg/read_latency_delay scripts/read_latency.sh build/neg/src_delay

It printed these lines and exited with status 1::

   BENCH FAIL read latency in pxi_top_tb.dut.u_channel0.u_line_buffer.u_read_latency_monitor.fail: read took 5 cycles at 494100000
   read latency: run failed with status 1

The run stopped at that first failure, so no ``read_latency_cycles``
figure was printed.

Top bench, case files
=====================

The top bench reads ``tests/cases/NAME/`` from its working folder. Each
changed case was copied to a folder of its own, and the unchanged bench was
run there (``../top_base/obj/sim +test=NAME +period_ns=10``). The three
changes were:

* ``workload``: word 1,000 of the fourth line (start 32294) in
  ``words.hex``, ``7699`` made ``7698``.
* ``drops``: the frame of the line of 23524 in ``info.hex``, 5 made 6. That
  line is the second of its frame, so the bench now expects ``pix_sof`` on
  its first word.
* ``drops``: the expected data of the ``DROPPED`` read at 44000 in
  ``axi.hex``, 0 made 1. The bench adds the 9 lines that it saw skipped,
  so it expects 10.

=================  ======  ==============================================================
Change             Status  First failing line
=================  ======  ==============================================================
workload word      1       ``BENCH FAIL delivered line differs from the line starting at
                           32294: word 1000 (pixel 250, channel 0) expected 7698 seen
                           7699 (test workload, cycle 72242, scenario edge 41687)``
drops frame        1       ``BENCH FAIL pix_sof 0 on the first word of the line starting
                           at 23524, expected 1 (test drops, cycle 32343, scenario edge
                           25084)``
drops count        1       ``BENCH FAIL read of 0020: data 00000009 response 0, expected
                           0000000a response 0 (test drops, cycle 51266, scenario edge
                           44007)``
=================  ======  ==============================================================

Top bench, changed model
========================

The tracker cases were generated again from three changed copies of
``model/pxi_model.py`` and run on the unchanged bench. In ``sync_edge``
the model takes the pending starts up to ``edge + 2`` before it cancels
the rest. The first two copies moved that bound, and the third let the
``DROPPED`` read wrap:

* ``self.advance(edge + 2)`` made ``self.advance(edge + 1)`` (starts up
  to E' + 1): 37 lines, the lines of 40698 and 41749 cancelled.
* ``self.advance(edge + 2)`` made ``self.advance(edge + 3)`` (starts up
  to E' + 3): 41 lines, the lines of 41448 and 42051 taken.
* ``min(self.dropped, 0xFFFF)`` made ``self.dropped & 0xFFFF``: the
  expected value of the read at 114400 changed from ``ffff`` to ``47``,
  and no other line of the case files changed.

==============  ======  ======================================================================
Model           Status  First failing line
==============  ======  ======================================================================
E' + 1          1       ``BENCH FAIL delivered line differs from the line starting at 41000:
                        word 0 (pixel 0, channel 0) expected f8d7 seen 0a60 (test tracker,
                        cycle 43455, scenario edge 40900)``
E' + 3          1       ``BENCH FAIL line starting at 41448 was not delivered (test tracker,
                        cycle 44506, scenario edge 41951)``
16-bit wrap     1       ``BENCH FAIL read of 0020: data 0000ffff response 0, expected 00000047
                        response 0 (test tracker, cycle 116962, scenario edge 114407)``
==============  ======  ======================================================================

With the bound at E' + 1, the design delivered the line of 40698, which
the model had cancelled, and it was reported against the next expected
line of 41000. With the bound at E' + 3, the run failed on the line of
41448, which the design cancelled. Both match the document.

Not run
=======

The bad inputs were run with the direct Verilator builds above, not
through ``signoff run ... --only bench``, so the sign-off command's own
bench verdict on them was not seen. Each bad run stopped at its first
failed check, so the checks after it were not exercised on that input.
The other own checks (withdrawn macro, TopMetal2 spacing, scan shift,
four-state reset run, flat timing, outlines and IR sum) were not part of
this run. They need layouts, and no layout was built.
