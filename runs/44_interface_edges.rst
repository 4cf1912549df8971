=================================================
Run 44: the documented port edges on the RTL
=================================================

The specification and the interface document gained the edges at which
several outcomes at the ports are decided: the waveform of ``s_axi_aclk``,
the edge at which the configuration reset reaches its domain, the order
of a write and a read, full read-back of table entries, ``PERIOD`` at the
counter limit, the copy edge of each line register, the edge at which a
line-buffer half becomes free, and drops with ``pix_ready`` always high.
The design did not change. The locked benches do not aim at these edges,
so a directed bench of the project's own tests them at the ports of the
RTL (*barinas-pxi top-level verification*, section 9).

Method
======

``tb/own/pxi_interface_tb.sv`` was written from the documents' statements,
not from the RTL. ``scripts/interface_check.py`` builds it with the RTL of
``design.json`` and the kit's cell and SRAM models, runs each test from its
own reset, and fails on any miss, missing line, unread line, exit status
or time-out. Both ran on 27 December at commit 2bbd7a6, whose RTL is that
of release 1.2 (commit cbb75dc).

* ``make check-interface``: seven runs on Icarus 13, four side by side,
  35 s.
* ``make check-interface-long``: three runs of about 16.8 million cycles
  on Verilator 5.046, side by side, 3 min 22 s (195 to 201 s each).
* ``long_period``, added at commit 61d6ae6 to the Verilator runs: a
  period of 600,001 cycles, 0.9 million cycles in 13 s. All eleven runs
  passed again at that commit (``interface_check.py --all``, four side by
  side).

Results
=======

Every run passed. The script's lines are below, shortened.

.. code-block:: text

   PASS clock S1: 5 restarts, first rise 4 to 4 edges after rst_n rose,
        335 rises 2 edges apart and 5 ns high; 2 of 4 core resets pulse
        on their asserting edge
   PASS config_reset S2: 6 falls held through 2 edges and low after the
        3rd, first ready 11 edges after the release (at least 10)
   PASS order S3: 15 cases, the write done first unless the read was
        taken earlier
   PASS tables S4: 2176 words read back (window 1,024, map 1,024,
        coefficients 128), 48 strobe writes, 0 wrong
   PASS copies S6: 26 cases; ... PIXEL_COUNT at T - 1, W - C: -2 new
        -1 new 0 old 1 old; WINDOW_COUNT at T - 1, W - C: -2 new -1 new
        0 old 1 old
   PASS half_free S7: last word 4124 edges after the first start;
        L - T = 21 dropped, ... L - T = 18 taken, ... L - T = 16 taken
   PASS drops S8: period 3000, 12 starts, 6 lines delivered whole (4096
        words), DROPPED 6, starts dd-d--d--d-d
   PASS period_valid S5: 16777214 cycles reads 01fffffc valid 1
   PASS period_limit S5: 16777215 cycles reads 01fffffe valid 0
   PASS period_over S5: 16781313 cycles reads 01fffffe valid 0
   PASS long_period S9: period 600001, PERIOD 00124f82 valid 1, 2 lines,
        starts at E + 10 and 300000 edges later

Two findings changed the documents. When the edge that asserts the core
reset is a rising edge of ``cfg_clk``, ``s_axi_aclk`` still rises on it,
and it is low from the next edge until the reset ends (specification,
section 2.1, now says so). The frame length copied at a start decides
whether the next start opens a frame (section 8.4).

Checks seen to fail
===================

Twelve copies of the RTL under ``build/``, each with one change that
moves a documented edge, made the check fail (*barinas-pxi top-level
verification*, section 9.2). A watchdog time-out and a build with Icarus
12 also failed. The copies are not kept. The run ``order`` on the copy
whose idle state takes a read before a write failed with 20 misses, for
example:

.. code-block:: text

   MISS S3: 4014, address and read together, data 3 cycles later: read
        returned 12345679, fedcba97 written expected (edge 2282)

The twelfth copy holds bit 18 of the tracker's half period at 0, the top
mutant that survives the locked runs (*barinas-pxi top-level
verification*, section 6). ``long_period`` failed on it:

.. code-block:: text

   MISS S9: line 1 starts at edge 638723, reverse 1; edge 900867,
        reverse 1 expected (edge 901886)

Sign-off's mutant runs use the locked benches only, so this mutant still
survives there.

Not checked
===========

The half-free boundary was checked with one line shape and with
``pix_ready`` always high, the copy edges on the first line of a period,
and nothing with ``test_mode`` high. The RTL's own assertions stop an
Icarus run that reads a table row of which some words were never
written, since they compare unknown values, so the bench writes those
rows first.
