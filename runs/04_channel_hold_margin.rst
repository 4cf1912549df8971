=============================
Run 04: hold margin of 0.1 ns
=============================

Run 03 left one hold miss at the fast corner, at an SRAM data input whose
clock now arrived with its launch register. The flow had repaired the path
to +0.04 ns with its own estimate, and the extracted minimum RC of
sign-off took 0.05 ns more.

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.008234 ns (at least 0), u_line_buffer.write_word[2]$_DFF_PN0_/Q to u_line_buffer.g_bank[2].u_sram.u_macro/A_DIN[2]

``HOLD_SLACK_MARGIN`` went from 0.04 to 0.10 ns, and the partition was
rebuilt from the clock tree. Hold repair inserted 80 buffers after the
tree and 16 at global route, where run 03 had inserted 43 and 12. Setup,
hold and the logic checks then passed, and one slew check failed.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 23 s
   FAIL  electrical   17 of 19 items passed, 23 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_line_buffer.g_bank[3].u_sram.u_macro/A_ADDR[8] 0.607 ns (at most 0.5952)
   SIGNOFF FAIL pxi_channel (not signed off): 19 passed; failed: electrical

The pin is driven by an ``sg13g2_o21ai_1`` about 60 um away. With the
global-route estimate its slew read 0.682 ns, so the flow's
``repair_design`` at global route (with ``SLEW_MARGIN`` = 20) saw it and
left it, and ``SLEW_MARGIN`` is not a remedy here. Run 06 gives every
SRAM input that logic drives a buffer of its own beside the macro.

=====================  ===============  ===============
Figure                 Run 03           Run 04
=====================  ===============  ===============
setup, slow            +0.338 ns        +0.351 ns
hold, fast             -0.008 ns        +0.025 ns
worst slew over limit  none             0.607 ns, 1 pin
cell area              182,250 um2      183,100 um2
=====================  ===============  ===============

The DRC and LVS run on this database was stopped by process id once run
06 had replaced it, so run 04 has no deck result.
