===================================
barinas-pxi interface and registers
===================================

1. Top-level ports
==================

``pxi_top`` has the ports below. Every input is sampled on the rising edge of
``clk``, except the AXI4-Lite inputs, which the slave samples on the rising
edge of ``cfg_clk``, the phase forwarded on ``s_axi_aclk``.

=============================  =====  =======  ===========================================
Port                           Dir    Width    Function
=============================  =====  =======  ===========================================
``clk``                        in     1        core clock, 100 MHz
``rst_n``                      in     1        core reset, active low, asynchronous
``s_axi_aresetn``              in     1        configuration reset, active low, asynchronous
``adc<c>_sample0``             in     12       channel c, earlier sample of the pair
``adc<c>_sample1``             in     12       channel c, later sample of the pair
``adc<c>_valid``               in     1        channel c, pair valid
``line_sync``                  in     1        scanner line sync, asynchronous, must hold
                                               each level for at least 2 cycles of ``clk``
``line_dir``                   in     1        scanner direction, asynchronous
``pix_data``                   out    16       pixel word
``pix_valid``                  out    1        pixel word valid
``pix_sof``                    out    1        first word of a frame
``pix_eol``                    out    1        last word of a line
``pix_ready``                  in     1        receiver ready
``s_axi_aclk``                 out    1        forwarded configuration clock, 50 MHz,
                                                high 5 ns of 20 (below)
``s_axi_awaddr``               in     16       write address
``s_axi_awvalid``              in     1
``s_axi_awready``              out    1
``s_axi_wdata``                in     32
``s_axi_wstrb``                in     4        byte strobes
``s_axi_wvalid``               in     1
``s_axi_wready``               out    1
``s_axi_bresp``                out    2        OKAY (0) or SLVERR (2)
``s_axi_bvalid``               out    1
``s_axi_bready``               in     1
``s_axi_araddr``               in     16       read address
``s_axi_arvalid``              in     1
``s_axi_arready``              out    1
``s_axi_rdata``                out    32
``s_axi_rresp``                out    2        OKAY (0) or SLVERR (2)
``s_axi_rvalid``               out    1
``s_axi_rready``               in     1
``test_mode``                  in     1        test mode, bypasses reset synchronizers
``scan_en``                    in     1        scan shift enable
``scan_in``                    in     12       scan chain inputs
``scan_out``                   out    12       scan chain outputs
=============================  =====  =======  ===========================================

``s_axi_aclk`` is high during the high phase of ``clk`` in every second
cycle, which is 5 ns of 20 at a 50% duty cycle of ``clk``, and it rises on
the ``clk`` edges that the core reset sets (*barinas-pxi resampling pixel
integrator specification*, section 2.1).

The converter ports exist for c = 0 to 3. A pair is taken every cycle with
no stall. A pair with ``adc<c>_valid`` low contributes 0 to its window and
still takes its two sample slots.

The pixel port follows the usual valid and ready rules. ``pix_valid``, once
high, stays high with ``pix_data``, ``pix_sof`` and ``pix_eol`` unchanged
until ``pix_ready`` is high at a rising edge of ``clk``. ``pix_ready`` may
change in any cycle, and the port sends one word a cycle while it is high.

2. Partition ports
==================

``pxi_channel`` has the ports below. Every port but the clock, the reset and
the test pins is registered inside the partition. ``rst_n`` resets every
flip-flop asynchronously, so ``out_valid`` and ``out_pixel`` are 0 from the
moment it falls until the first pixel after it rises. It is asserted for at
least 4 cycles, the minimum length of the core reset.

=================  =====  ===========  ======  ==================================================
Port               Dir    Width        Side    Function
=================  =====  ===========  ======  ==================================================
``clk``            in     1            north   core clock
``rst_n``          in     1            north   synchronized core reset, active low
``test_mode``      in     1            north   clock-gate test enable
``scan_en``        in     1            north   scan shift enable
``scan_in``        in     2            north   scan chain inputs
``scan_out``       out    2            north   scan chain outputs
``smp_sample0``    in     12           south   earlier sample from the capture register
``smp_sample1``    in     12           south   later sample
``smp_valid``      in     1            south   pair valid
``win_start``      in     1            north   first pair of a line
``win_end``        in     2            north   0 none, 1 window ends after sample 0, 2 after sample 1
``win_index``      in     10           north   write index of the window that ends
``win_recip``      in     16           north   reciprocal of the window that ends
``win_half``       in     1            north   line-buffer half of the line
``rd_valid``       in     1            north   read request
``rd_index``       in     10           north   read address within the half
``rd_half``        in     1            north   line-buffer half to read
``coef_word``      in     16 x TAPS    north   coefficients of the pixel, tap 0 in bits 15 to 0
``coef_valid``     in     1            north   coefficient word present
``cfg_offset``     in     12           north   channel offset, changes only at line starts
``out_pixel``      out    16           north   resampled pixel
``out_valid``      out    1            north   pixel present
=================  =====  ===========  ======  ==================================================

3. Registers
============

The AXI4-Lite slave decodes 16-bit byte addresses, and bits 1 and 0 are
ignored. The registers of release 1.1 are listed below. Unused bits read 0,
and writes to read-only registers are ignored and answered with OKAY. A
register of access type RO/WC reads like a read-only one, and any write to
it with at least one byte strobe set clears the whole register to 0,
whatever the data. Release 1.0 has ``DROPPED`` as RO.

=======  ================  ======  ============  ============================================
Offset   Name              Access  Reset         Fields
=======  ================  ======  ============  ============================================
0x0000   ``ID``            RO      0x50584931    block identifier
0x0004   ``CTRL``          RW      0x00000000    bit 0 enable, bit 1 direction inversion
0x0008   ``STATUS``        RO      0x00000001    bit 0 idle, bit 1 period valid
0x000C   ``PHASE_DELAY``   RW      0x00000000    bits 15 to 0, delay Q in cycles
0x0010   ``WINDOW_COUNT``  RW      0x00000400    bits 10 to 0, windows a line (N)
0x0014   ``PIXEL_COUNT``   RW      0x00000400    bits 10 to 0, output pixels a line (M)
0x0018   ``FRAME_LENGTH``  RW      0x00000200    bits 15 to 0, lines a frame (F)
0x001C   ``PERIOD``        RO      0x00000000    bits 24 to 0, scan period in samples (2P)
0x0020   ``DROPPED``       RO/WC   0x00000000    bits 15 to 0, dropped lines, saturating
0x0030   ``OFFSET0``       RW      0x00000000    bits 11 to 0, channel 0 offset
0x0034   ``OFFSET1``       RW      0x00000000    bits 11 to 0, channel 1 offset
0x0038   ``OFFSET2``       RW      0x00000000    bits 11 to 0, channel 2 offset
0x003C   ``OFFSET3``       RW      0x00000000    bits 11 to 0, channel 3 offset
=======  ================  ======  ============  ============================================

A window or pixel count of 0 is taken as 1, and one above 1,024 as 1,024. A
frame length of 0 is taken as 1. These registers read back as written, and
the limits apply where the values are used.

A write to any register takes effect on the ``clk`` edge at which the slave
raises ``s_axi_bvalid``, at the end of the ``cfg_clk`` cycle that follows the
``s_axi_aclk`` edge at which its address and data handshakes are both
complete. The core copies ``WINDOW_COUNT``, ``PIXEL_COUNT``,
``FRAME_LENGTH`` and the offsets at line starts, and ``PHASE_DELAY`` and the
inversion bit at sync edges. Each copy takes the value held before its edge
(*barinas-pxi resampling pixel integrator specification*, section 8.2).

``PERIOD`` and ``DROPPED`` are cleared by the core reset, and every
read-write register by the configuration reset. ``PERIOD`` at the counter
limit is given in the specification, section 3.1. ``DROPPED`` counts up to
0xFFFF and stays there until it is cleared by the core reset or by a write.
A write to ``DROPPED`` is accepted whether or not the idle bit is set, is
answered with OKAY, and clears the count while acquisition goes on. The
clear takes effect on the write's edge. A drop counted on an earlier edge is
cleared, and one counted on that edge or later is counted after the clear. A
line start whose first pair is taken at edge T and which is dropped is
counted on edge T - 1, and a start that the sync edge E cancels is counted
on edge E + 2 (*barinas-pxi resampling pixel integrator specification*,
sections 3.2 and 8.3). The idle bit reads 1 while the enable bit is clear
and the core has stopped, and 0 while the enable bit is set, so ``STATUS``
reads 0x00000001 after both resets.

The tables are mapped as below. Each entry is one 32-bit word, and all its
bits read back as written.

=================  ============  ==========================================================
Range              Table         Entry
=================  ============  ==========================================================
0x4000 to 0x4FFC   window table  entry i at 0x4000 + 4i, bits 6 to 0 length, 31 to 16 reciprocal
0x5000 to 0x5FFC   map table     entry j at 0x5000 + 4j, bits 9 to 0 source, 21 to 16 phase
0x6000 to 0x61FC   coefficients  phase f taps 0 and 1 at 0x6000 + 8f, taps 2 and 3 at 0x6004 + 8f
=================  ============  ==========================================================

In a coefficient word the lower-numbered tap is in bits 15 to 0. An access
to any other address is answered with SLVERR. A read there returns 0 and a
write changes nothing.

Registers and tables honour ``s_axi_wstrb`` byte by byte.

4. Transfers
============

4.1 AXI4-Lite slave
-------------------

The slave handles one transfer at a time. It is idle when it holds no
transfer and no response. At an ``s_axi_aclk`` edge at which it is idle, it
takes a write if ``s_axi_awvalid`` or ``s_axi_wvalid`` is high, and
otherwise a read if ``s_axi_arvalid`` is high. It takes a read by raising
``s_axi_arready``, and a write by raising ``s_axi_awready`` and
``s_axi_wready``. A write needs its address and its data, which may arrive
in either order or together, and it takes both before it answers. While a
write or read response waits for its ready, no new transfer is taken.

4.2 Requests that meet
----------------------

The cases in which requests can meet on one address or resource, and their
outcomes, are below.

=====================================================  =====================================================
Case                                                   Outcome
=====================================================  =====================================================
write and read both pending while idle, any address    the write is done first, so a read of the same
                                                       address returns the written value
write that arrives after the slave took a read         the read is done first and returns the value from
                                                       before the write
table access while the idle bit is clear               SLVERR, nothing changes, read data 0
table access while idle                                OKAY, the sequencers do not use the tables then
line register written while a line runs                used from the next taken line start
phase delay or inversion written while a line runs     used from the next sync edge
enable cleared while a line runs                       the line completes and leaves the port, and the
                                                       idle bit is set on the ``clk`` edge after the last
                                                       word is taken
enable cleared while no line runs and all has left     the idle bit is set on the ``clk`` edge after the
                                                       write takes effect
line start while a line is being integrated            the new line is dropped and counted
line start with neither half free                      the new line is dropped and counted
sync edge while a start of the last period is pending  the pending start is cancelled and counted as dropped
write to ``DROPPED`` while lines are dropped           every drop before the clear is cleared, every drop
                                                       after it is counted from 0
write to ``DROPPED`` in the cycle of a drop            the drop is counted after the clear, so
                                                       ``DROPPED`` reads 1 (2 for two drops in that cycle)
read of ``DROPPED`` issued after the write response    returns the count after the clear, never the count
                                                       from before it
write to ``DROPPED`` at 0xFFFF                         cleared to 0, and counting resumes from there
write to ``DROPPED`` with all byte strobes clear       nothing changes, OKAY
``rst_n`` during an AXI4-Lite transfer                 ``s_axi_aclk`` stops, the transfer completes after
                                                       the reset as it would have done without it
``s_axi_aresetn`` during an AXI4-Lite transfer         the transfer is discarded without a response, and
                                                       a table write or ``DROPPED`` clear already passed
                                                       to the core may or may not have been done
``rst_n`` during a line                                the line is lost, delivered words stay delivered
``s_axi_aresetn`` during a line                        the line completes, then the engine stops
=====================================================  =====================================================

4.3 After a reset
-----------------

After the core reset ends, ``s_axi_aclk`` restarts and a transfer can begin
on its first rising edge. After the configuration reset ends, the slave's
ready outputs stay low until the reset hold of 4 ``cfg_clk`` cycles has
passed, so a transfer that the master starts in the first cycle waits and
then completes normally.

5. Timing at the ports
======================

The port budgets are below. AXI4-Lite budgets count from ``s_axi_aclk`` at
its pin.

============================  =======================================================
Interface                     Budget
============================  =======================================================
converters                    input delay 6.5 ns of 10
pixel port                    output delay and ``pix_ready`` input delay 4.5 ns of 10
AXI4-Lite                     input and output delay 8 ns of 20
scan                          40% of 40 ns
``line_sync``, ``line_dir``   asynchronous
resets                        asynchronous
============================  =======================================================
