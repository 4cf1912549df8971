========================================
Run 03: SRAM clocks on the register tree
========================================

The tree builder of run 02 put the four SRAM clock pins on a macro tree
together with the 15 clock gates, balanced against the register tree by
34 delay buffers. Read from ``4_cts.odb`` with placement parasitics, one
corner loaded at a time, each SRAM was clocked after its own capture
registers, and the worst hold of the partition was at the SRAM data
inputs. Sign-off then found the two hold misses of run 02 there.

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.020292 ns (at least 0), u_line_buffer.write_word[1]$_DFF_PN0_/Q to u_line_buffer.g_bank[1].u_sram.u_macro/A_DIN[1]

``flow/pxi_channel/pre_cts.tcl`` now takes the SRAM clock pins off the
clock before the tree is built, and ``flow/pxi_channel/post_cts.tcl``
joins each to the parent net of the nearest leaf buffer of the
free-running register tree that has room under the fanout limit of 8,
before the constraints are read again and timing is repaired. The SRAM is
then clocked a buffer earlier than the flops on that leaf, less its longer
wire (187 to 346 um).

Three attempts came first and were stopped by process id before detailed
routing had finished. The first chose nets of the macro tree's delay
buffers, whose loads are clock-gate pins also named ``CLK``, up to 426 um
away. The second chose a fanout buffer of the reset, because its test
followed buffers to any port. The third hung a new buffer beside a register
leaf buffer, and the SRAMs stayed 0.13 to 0.17 ns after their capture
registers at the slow corner (1.55 to 1.57 ns against 1.40 to 1.44 ns).

The table compares the clock tree stage before (run 01's database) and
after the change. Arrivals are at the SRAM's ``A_CLK`` and at its first
read capture register. Slacks are the worst of the four banks.

==========================================  ===============  ===============
Figure                                      Before           After
==========================================  ===============  ===============
SRAM after capture registers, slow          0.20 to 0.25 ns  -0.04 to 0.01 ns
SRAM after capture registers, fast          0.09 to 0.12 ns  -0.03 to 0.01 ns
read setup, SRAM to capture, slow           1.93 ns          2.07 ns
hold at SRAM inputs, fast                   0.043 ns         0.055 ns
hold at SRAM inputs, sign-off, fast         -0.020 ns        -0.008 ns
==========================================  ===============  ===============

Run 03 also carried the slew margin, the scan output buffers, the supply
connections and the ``[[inserted]]`` entry of run 02. Its sign-off of
timing, layout and logic passed 19 checks and failed one.

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 21 s
           fail hold/func/fast_1p32V_m40C: -0.008234 ns (at least 0), u_line_buffer.write_word[2]$_DFF_PN0_/Q to u_line_buffer.g_bank[2].u_sram.u_macro/A_DIN[2]; 1 of 1855 endpoints miss, by 0.008234 ns in all
   SIGNOFF FAIL pxi_channel (not signed off): 19 passed; failed: slack

The decks passed on its GDS.

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 126 s
   PASS  drc          3 of 3 items passed, 608 s
           note: density was not checked

The SRAM was now clocked with its launch register (0.602 ns against
0.605 ns), and the miss was the SRAM's own hold time of 0.278 ns against
0.31 ns of clock-to-output and wire, at minimum RC. The flow had repaired
it to +0.04 ns on its own estimate. Run 04 raises the flow's hold margin.

The clock-slew and skew checks of sign-off passed with the SRAMs on the
register tree. Flat timing with the top was not run.
