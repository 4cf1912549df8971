=====================================================
barinas-pxi resampling pixel integrator specification
=====================================================

1. Design
=========

barinas-pxi is the digital core of a four-channel photodetector digitizer for
resonant-scan confocal microscopes, built on IHP SG13G2 and clocked at 100 MHz.
Each of four converters delivers two 12-bit samples per clock. Each channel
integrates its samples over programmed windows that follow the sinusoidal
motion of the resonant mirror, scales each window sum by a reciprocal weight,
stores the line in a ping-pong line buffer and resamples it onto a uniform
pixel grid. The top tracks the scan phase, holds the tables, drives the four
channels in lockstep and merges them onto one 16-bit pixel port.

The core is one channel partition, ``pxi_channel``, hardened once and placed
four times (``u_channel0`` to ``u_channel3``), and the top ``pxi_top``, which
contains the shared logic, three table SRAMs and the four partition instances.

A mirror period at 8 kHz is 12,500 cycles, so a bidirectional line is 6,250
cycles. A line of up to 1,024 output pixels per channel leaves the pixel port
as 4,096 words at one word per cycle. The readout must therefore end within
4,200 cycles of the line's last sample, which leaves 104 cycles for the
readout delay, pipeline fill and drain.

1.1 Units
---------

The units are listed below with their level.

======================  =========  ==================================================
Unit                    Level      Function
======================  =========  ==================================================
sample capture          top        registers each converter bus at its pins
clock and reset         top        ``cfg_clk`` divider and gate, reset synchronizers
AXI4-Lite slave         top        register file and table access, ``cfg_clk``
scan-phase tracker      top        sync edge, period, line starts and directions
window sequencer        top        window boundaries, dumps, write index, reciprocal
readout sequencer       top        map and coefficient reads, four buffer reads a pixel
broadcast pipeline      top        control to the four partitions with equal delay
output merge            top        channel FIFOs, credits, interleave, markers, skid
integrator              partition  offset subtraction and pair accumulation
normalizer              partition  window sum times reciprocal, rounding, saturation
line buffer             partition  four 512 x 16 banks, bank select, 4-cycle read
resampler               partition  ``TAPS`` multiply-accumulates, rounding, saturation
======================  =========  ==================================================

1.2 Memories
------------

The block uses 19 single-port SRAM macros of the PDK, listed below. Each sits
behind a wrapper that ties ``A_DLY`` high and the BIST inputs low. The
withdrawn 1,024 x 16 macro is not used (section 6.3).

=============================  ================================  =====  ===============
Use                            Macro                             Count  Size (um)
=============================  ================================  =====  ===============
line buffer, four per channel  RM_IHPSG13_1P_512x16_c2_bm_bist   16     236.80 x 191.34
window table                   RM_IHPSG13_1P_1024x32_c2_bm_bist  1      416.64 x 336.46
map table                      RM_IHPSG13_1P_1024x32_c2_bm_bist  1      416.64 x 336.46
coefficient memory             RM_IHPSG13_1P_64x64_c2_bm_bist    1      784.48 x 64.36
=============================  ================================  =====  ===============

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The clocks are listed below. ``cfg_clk`` is the output of a latch-based
clock gate on ``clk`` whose enable toggles every cycle, so both clocks share
one root and are timed together. The same gate output is forwarded on the
port ``s_axi_aclk``, which clocks the AXI4-Lite master. The master therefore
always sees the phase that the block uses.

==============  ===========================================  ============  ===================
Clock           Source                                       ``func``      ``shift``
==============  ===========================================  ============  ===================
``clk``         port, north edge                             10 ns         40 ns
``cfg_clk``     clock gate on ``clk``, every second pulse    20 ns         equal to ``clk``
``s_axi_aclk``  ``cfg_clk`` on the output port               20 ns         not timed
==============  ===========================================  ============  ===================

The gate passes every second high phase of ``clk``, so ``cfg_clk`` and
``s_axi_aclk`` lack the 50% duty cycle of a clock divided by two. Each is
high during the high phase of ``clk`` in every second cycle, which is 5 ns
of 20 at a 50% duty cycle of ``clk``, and its high time follows the duty
cycle of ``clk``. Its rising edges are the ``clk`` edges that the core reset
sets, as below. The SDC describes this waveform as a clock generated from
``clk`` with edges 1, 2 and 5.

The divider flip-flop is reset by the core reset alone, which closes the
gate. The core reset is asserted on the second ``clk`` edge after ``rst_n``
falls (section 2.2), and when that edge is a rising edge of ``cfg_clk``,
``s_axi_aclk`` still rises on it. From the next edge on, ``s_axi_aclk`` is
held low until the reset ends. The first rising edge of ``cfg_clk`` after the
core reset ends comes on the second rising edge of ``clk`` after the
synchronized reset is released, and every second ``clk`` edge after it is a
rising edge of ``cfg_clk``. In test mode the gate's test enable holds it
open, so ``cfg_clk`` equals ``clk``.

2.2 Resets
----------

There are two reset inputs, both active low and asynchronous at the pins.
Each is synchronized by two flip-flops on the free-running ``clk``, so it is
asserted and released on a ``clk`` edge. The synchronized core reset drives
the asynchronous reset pins of the core domain, which is therefore reset on
the second ``clk`` edge after ``rst_n`` falls. The synchronized
configuration reset clears the hold register described below, and that
register drives the configuration domain. The configuration reset therefore
reaches its domain on the third ``clk`` edge after ``s_axi_aresetn`` falls.
A reset of one domain never changes the other domain's inputs off a clock
edge. In test mode (``test_mode`` = 1) both synchronizers and the hold
register are bypassed, so the reset pins reach every flip-flop directly.

The resets, their minimum lengths and their effects are given below.

==================  ============================  =============================================
Reset               Minimum length                Effect
==================  ============================  =============================================
``rst_n``           4 cycles of ``clk``           core domain and divider, ``s_axi_aclk`` stops
``s_axi_aresetn``   2 cycles of ``s_axi_aclk``    configuration domain and AXI4-Lite slave
both together       4 cycles of ``clk``           both domains, as below
==================  ============================  =============================================

The configuration reset is held for 4 cycles of ``cfg_clk`` after the
synchronized ``s_axi_aresetn`` is released. The hold register is a counter
that runs on ``clk``, counts only on ``cfg_clk`` edges and is not cleared by
``rst_n``. A
configuration reset that falls wholly inside a core reset is therefore still
applied, and it ends 4 ``cfg_clk`` cycles after ``cfg_clk`` restarts. While
the configuration reset is asserted the slave drives every ready and valid
output low.

A core reset alone does the following.

* It clears the tracker (no period is known), both sequencers, the line
  buffer half states, the partitions' pipelines, the output FIFOs, the frame
  counter and the dropped-line counter, and drives ``pix_valid`` low.
* It keeps the configuration registers and the table contents.
* It stops ``s_axi_aclk``. An AXI4-Lite transfer in progress is held and
  completes normally after the reset. No transfer can be accepted during the
  reset because the master has no clock.
* A line in progress is lost without a marker. Its words that already left
  the port stay delivered, so the receiver sees a line without ``pix_eol``.
* After the reset, no line starts until a full period has been measured
  (section 3.2).

A configuration reset alone does the following.

* It sets every configuration register to its reset value (*barinas-pxi interface and registers*, section 3),
  which clears the enable bit, and discards any AXI4-Lite transfer in
  progress without a response. A table write or a ``DROPPED`` clear that the
  slave has already passed to the core may or may not have been done.
* The core domain keeps running. A line in progress completes with the
  parameters copied at its start, the complete lines are read out, and the
  engine then stops because the enable is clear (section 8.1).

2.3 Modes
---------

The two modes are below. Every flip-flop is on a scan chain, and every clock
gate takes ``test_mode`` on its test enable.

=========  ===============  =============  ============================
Mode       ``test_mode``    ``scan_en``    Clocks
=========  ===============  =============  ============================
``func``   0                0              ``clk`` 10 ns, ``cfg_clk`` 20 ns
``shift``  1                1              ``clk`` 40 ns
=========  ===============  =============  ============================

Each partition has two scan chains and the top has four, so the top has
``scan_in[11:0]`` and ``scan_out[11:0]``. Bits 2c and 2c+1 belong to
partition ``u_channel<c>``, and bits 8 to 11 to the top's own chains. No
chain crosses a level, so no lockup latch is needed.

3. Scan-phase tracking
======================

3.1 Sync edge and period
------------------------

Cycle numbers below count rising edges of ``clk``. ``line_sync`` and
``line_dir`` are each synchronized by two flip-flops. A sync edge is at cycle
E when the first synchronizer stage takes a 1 from ``line_sync`` at edge E
and took a 0 at edge E - 1. ``line_sync`` must hold each level for at least
2 cycles of ``clk``. The scan period P is the number of cycles from
one sync edge to the next. The period counter has 24 bits and stops at
2^24 - 1. The period register reports 2P, the period in samples. A period
of 2^24 - 1 cycles or more is reported as 0x1FFFFFE, with the period-valid
bit clear.

3.2 Line starts
---------------

The tracker sees each sync edge E at edge E + 2, after the second
synchronizer stage. At that edge it copies the phase delay and the direction
inversion from the configuration registers, and if a valid period is known,
it schedules two line starts. A period is valid when it was measured
between two sync edges that both came after the last core reset and is below
2^24 - 1 cycles. So the first sync edge after a core reset only starts the
measurement, and lines start from the second one on.

The two starts of a period are given below, with Q the copied phase delay in
cycles and P the period that ended at edge E. A line start at cycle T means
that the line's first sample is sample 0 of the pair that the capture
registers take at edge T.

======  =====================  =================================================
Line    First pair at edge     Direction
======  =====================  =================================================
first   T1 = E + Q + 4         ``line_dir`` as taken by the first stage at edge
                               E + 8, inverted when the inversion bit is set
second  T2 = T1 + floor(P/2)   opposite of the first line
======  =====================  =================================================

A line is a reverse line when its direction is 1. ``line_dir`` must be
stable from the sync edge until 10 cycles after it.

The next sync edge E' is seen by the tracker at E' + 2, so a start at
T <= E' + 2 is taken as usual, and a start at T >= E' + 3 is cancelled.
While the engine is enabled, a cancelled start counts as a dropped line, in
the dropped-line register and in the frame counter.

A start is taken only while the engine's enable bit is set. After the bit
is set, the window sequencer first loads the leading entries of the window
table, which takes at most 16 cycles, and a start in that time may or may not
be taken. Each taken start either begins a line or drops it whole
(section 8.3).

4. Window integration
=====================

4.1 Windows
-----------

A line has N windows, where N is the window count (1 to 1,024), and window i
uses entry i of the window table. Entry bits 6 to 0 give the length L(i) in
samples, and bits 31 to 16 give the reciprocal weight R(i). A length below 2
is taken as 2. Samples of the line are numbered from 0, sample 2c and 2c + 1
being sample 0 and sample 1 of the pair taken at edge T + c. Window i holds
samples B(i) to B(i) + L(i) - 1, with B(0) = 0 and B(i+1) = B(i) + L(i).

A window is at least two samples long, so at most one window ends in any
cycle. A window may end after sample 0 of a pair, in which case sample 1
begins the next window.

4.2 Integrator
--------------

Each sample contributes x = s - offset, where s is the 12-bit unsigned sample
and offset is the channel's 12-bit unsigned offset copied at the line start,
so x is a 13-bit signed value. A pair whose converter valid is low
contributes 0 for both samples but still takes its two sample slots. The
window sum A(i) is the sum of x over the window, a 20-bit signed value
(127 x 4,095 = 520,065 fits).

The accumulator closes its loop in one cycle. In a cycle whose pair ends a
window after sample 0, the dumped sum includes sample 0 and the accumulator
restarts with sample 1. When the window ends after sample 1, the dumped sum
includes both samples and the accumulator restarts at 0. At a line start the
accumulator restarts with the first pair.

4.3 Normalizer
--------------

The pixel of window i is computed from the signed sum A and the unsigned
reciprocal R as below, with an arithmetic shift.

.. code-block:: text

   pixel(i) = clamp((A(i) * R(i) + 2048) >> 12, 0, 65535)

For a mean scaled to 16 bits, software writes R = round(65536 / L), so that
a full-scale window gives about 16 x 4,095 = 65,520.

5. Readout and resampling
=========================

5.1 Output pixels
-----------------

A line has M output pixels, where M is the pixel count (1 to 1,024), and
output pixel j uses entry j of the map table. Entry bits 9 to 0 give the
source index s(j), and bits 21 to 16 give the phase f(j). Tap k (0 to 3) of
pixel j reads line-buffer address a(k) below.

.. code-block:: text

   forward line:  a(k) = min(s + k, N - 1)
   reverse line:  a(k) = N - 1 - min(s + k, N - 1)

A reverse line is therefore read back to front, and its taps run towards the
start of the stored line.

5.2 Resampler
-------------

The coefficient memory holds 64 phases of four signed 16-bit coefficients.
Coefficient k of phase f is bits 16k + 15 to 16k of word f. With x(k) the
16-bit unsigned line-buffer word that tap k read, each output pixel is

.. code-block:: text

   out(j) = clamp((sum over k < TAPS of c(f, k) * x(k) + 8192) >> 14, 0, 65535)

with an arithmetic shift, so a coefficient of 16,384 is a gain of one.
``TAPS`` is a parameter of ``pxi_channel`` (2 to 4). Every output pixel takes
four buffer reads whatever ``TAPS`` is, and taps at or beyond ``TAPS`` are
read and not used, so the throughput does not depend on ``TAPS``. ``TAPS`` is
4 in this release.

6. Line buffer
==============

6.1 Banks and halves
--------------------

Each channel's line buffer holds two lines of 1,024 x 16 bits on four
512 x 16 macros. Banks 0 and 1 form half 0 and banks 2 and 3 form half 1.
Within a half, address bit 9 selects the bank, so word a of half h is in bank
2h + a[9] at row a[8:0]. The window sequencer writes one half while the
readout sequencer reads the other, so no bank is read and written in one
cycle.

6.2 Read and write paths
------------------------

The read path has exactly four stages from the read index at the partition
pins to the tap register, as the path had before the rebank. The bank select
travels with the address. The stages are below, counted in ``clk`` edges from
the partition's input register.

=====  ===================================  ========================================
Edge   Register                             Content
=====  ===================================  ========================================
0      read index at the partition pins     ``rd_valid``, ``rd_index``, ``rd_half``
1      SRAM address and enables             bank enable from ``rd_half``, index bit 9
2      SRAM clocked                         data about 6.4 ns later at the slow corner
3      read capture beside each bank        16 bits a bank, registered bank select
4      tap register                         four-way bank multiplexer output
=====  ===================================  ========================================

The write path is below, counted from the window control's input register.

=====  ===================================  ========================================
Edge   Register                             Content
=====  ===================================  ========================================
0      window control at the pins           boundary, index, reciprocal, half
1      accumulator and dump register        window sum A
2      product, low part                    A times R, first stage
3      product                              A times R
4      pixel                                rounded and saturated
5      SRAM write register                  address, data, bank enable
6      SRAM clocked                         word written
=====  ===================================  ========================================

6.3 Withdrawn macro
-------------------

The architecture first placed each line buffer on one 1,024 x 16 macro. The
current SRAM release withdraws that shape, so each buffer moves onto four
512 x 16 macros. The flow builds its platform from a run-time copy in which
the withdrawn macro's views are deleted, and a project check fails if any
netlist or database at either level names it. The change is recorded in the
*Line-buffer rebank record*.

6.4 Readout delay
-----------------

The readout of a line must not overtake the write of its last window. The
partition's dump-to-write latency is 6 edges and its index-to-SRAM latency is
2 edges, and window control and read indices take the same number of cycles
through the broadcast pipeline. The readout delay is therefore

.. code-block:: text

   D = 6 - 2 + 1 = 5 cycles

The first read index of a line leaves the readout sequencer no earlier than
D cycles after the window control that carries the line's last window end
left the window sequencer.

7. Broadcast and port timing
============================

7.1 Broadcast pipeline
----------------------

Window control, read indices and coefficient words leave their sequencers
from an output register and pass two broadcast registers before the
partition's input register. The first broadcast register is shared by each
pair of partitions (0 and 1, 2 and 3), and the second is one for each
partition, placed at its north pin field. Each channel's offset takes the
same path. All these signals take 3 cycles from the sequencer's output
register to the partition's input register.

The window control for the pair that the capture registers take at edge t
is in the window sequencer's output register after edge t. The samples take
one cycle from the capture register to the partition's input register, and
the partition delays them by two more cycles so that each pair meets its own
window control at the integrator.

7.2 Coefficients and taps
-------------------------

The four read indices of an output pixel leave the readout sequencer on four
consecutive cycles. The coefficient word of that pixel leaves the readout
sequencer 4 cycles after the pixel's fourth read index, so it reaches the
partition's input register at the same edge as the fourth tap enters the tap
register. ``coef_valid`` marks that word.

7.3 Resampler pipeline
----------------------

The resampler pipeline is below, counted from the edge at which the fourth
tap and the coefficient word are registered.

=====  =======================================  ==========================
Edge   Register                                 Content
=====  =======================================  ==========================
0      tap register and coefficient register    x(0) to x(3), c(f, 0 to 3)
1      partial products                         c times the two bytes of x
2      tap products, pairwise sums              taps 0 + 1, taps 2 + 3
3      sum, rounded                             35-bit sum plus 8192
4      output register at the partition pins    ``out_pixel``, ``out_valid``
=====  =======================================  ==========================

7.4 Output path and credits
---------------------------

Each channel's ``out_pixel`` passes two top registers, the second of them
in the east column, and is written into its channel FIFO of 8 words. An
output pixel is issued only when the readout sequencer holds a credit, and
it holds 8 at reset. A credit returns when channel 3's word of a pixel leaves
its FIFO, because channel 3 is sent last.

The depth follows from the credit loop. The first read of pixel j leaves at
cycle r. Its fourth read leaves at r + 3 and reaches the tap register at
r + 3 + 3 + 4 = r + 10, the output register at r + 14 and the FIFO at r + 17.
Channel 3's word leaves the FIFO no earlier than r + 21, and the credit is
seen at r + 22. A pixel is issued every 4 cycles, so 6 credits keep the port
busy, and 8 leave margin for the two-stage skid at the port.

At the port, with ``pix_ready`` high and no word waiting ahead of them, the
four words of pixel j are taken at edges r + 19 to r + 22, channel 0 first.
Channel 3's word of a line's last pixel, the line's last word, is therefore
taken 19 edges after that pixel's fourth read left the readout sequencer.

8. Engine control
=================

8.1 Enable, stop and idle
-------------------------

The engine runs while the enable bit is set. When the bit is cleared, the
tracker takes no further start, a line that is being integrated completes,
every complete line is read out and leaves the port, and the idle bit is set
on the ``clk`` edge after the last word is taken. When no line is being
integrated and nothing is left to send, the idle bit is set on the ``clk``
edge after the write that clears the enable bit takes effect. A change of the enable bit from 0 to 1 clears the idle
bit and the frame counter.

The table memories are written and read over AXI4-Lite only while the idle
bit is set. A table access at any other time completes with SLVERR and
changes nothing.

8.2 Copies at line start
------------------------

The window count, pixel count, frame length and the four channel offsets are
copied into the core domain at each taken line start, and the phase delay
and direction inversion at each sync edge, so a register write never changes
a line in progress. A write takes effect on the ``clk`` edge at which the
slave raises ``s_axi_bvalid`` (*barinas-pxi interface and registers*,
section 3). Each copy takes the value that the register held before the
copy's edge, so a write that takes effect at edge W reaches a copy made at
edge C when W < C. The copy edges are below, for a line start at T and a
sync edge E.

=============================================  ==============================
Register                                       Copied at edge
=============================================  ==============================
``WINDOW_COUNT``, ``PIXEL_COUNT``              T - 1
``FRAME_LENGTH``                               T - 1, or E + 2 for a start
                                               that E cancels
``OFFSET0`` to ``OFFSET3``                     T
``PHASE_DELAY``, ``CTRL`` bit 1 (inversion)    E + 2
=============================================  ==============================

Edge T - 1 is the edge at which the line control takes or drops the start,
and at which the start is counted in the frame counter (section 8.4). Edge
E + 2 is the edge at which the tracker sees the sync edge (section 3.2).

8.3 Line drop
-------------

A taken start at edge T is dropped whole, and counted in the dropped-line
register, when the last window of the previous line ends in a pair taken at
edge T or later, or when neither half of the line buffer is free. A half is
free once the readout sequencer has issued the last read of the line that it
held. For a start at T, the half is free when the fourth read of that line's
last pixel left the readout sequencer at edge T - 1 or earlier. Neither half
is free only when the line before the previous one is still being read,
which happens after the pixel port has been stalled, or when lines start
faster than they are read out. A dropped line delivers nothing, and the line
in progress completes normally.

8.4 Frames and markers
----------------------

The frame counter counts every taken start, dropped lines included, from 0 to
F - 1, where F is the frame length copied at the start (0 is taken as 1). A
start whose count plus one reaches F or more sets the count to 0. The copy at
a start therefore decides whether that start is the last of its frame, and so
whether the next start opens a frame. A start with count 0 opens a frame. The
first line begun at or after the start that opens a frame carries
``pix_sof`` on its first word, so a frame with dropped lines is short and
later frames keep their place. ``pix_eol`` marks the last word of every
delivered line.

8.5 Output order
----------------

Each line leaves the port as M groups of four words, output pixel 0 first and
channel 0 first within a group. ``pix_data`` changes only when ``pix_valid``
and ``pix_ready`` were both high at the previous edge, or ``pix_valid`` was
low.

9. Floorplan
============

The floorplan follows the data flow. Samples enter from the south, tables and
sequencers sit north of the partitions, configuration enters from the west and
pixels leave to the east. The regions are below, as derived for the top's
floorplan (run 10 of runs/).

==============  ===========================================================  ==================
Region          Contents                                                     Size (um)
==============  ===========================================================  ==================
south strip     capture registers, each group under its partition            full width x 60
partitions      ``u_channel0`` to ``u_channel3``, west to east               720.00 x 1,001.70
plain channels  between partitions                                           60 wide
north strip     window table, coefficient memory, map table, sequencers      full width x 473
west column     AXI4-Lite slave, registers, clock and reset, tracker         434 wide
east column     output merge and skid register at the pixel pins             434 wide
==============  ===========================================================  ==================

The die is 3,988.32 x 1,595.16 um (2.50:1, run 10 of runs/). The partitions
and the north strip fix its height, and the side columns are widened to reach
the aspect ratio, so the top's own logic is sparse. The north strip holds the
336 um tall tables, a keep-out under them and about 120 um of rows for the
sequencers and broadcast registers.

Utilization is taken as the flow and sign-off take it, standard cells and
SRAMs over the core area. The partition's core is sized from the placed cell
area of its first run (169,244 um2), the growth from placement to routing
measured on that run (1.10) and its four SRAMs (181,237 um2).

.. code-block:: text

   core area = (169,244 x 1.10 + 181,237) / 0.52 = 706,549 um2
   core      = 710.40 x 994.14 um (1.40:1), die 720.00 x 1,001.70 um

The routed partition reads 51.9% in sign-off (run 26 of runs/). Its four
SRAMs sit in the corners, the northern pair in R0 and the southern pair
mirrored, so every pin row faces the logic in the middle. The capture
registers of each channel are placed in the south strip under the partition's
sample pins, and each partition's last broadcast register at its north pin
field.

The partition routes signals on Metal2 to Metal5 and leaves Metal1 to the
cells. Its grid is on Metal5 and TopMetal1, with its supply pins on
TopMetal1. Metal5 straps cross the SRAM
supply pins on Metal4. The top routes signals up to TopMetal1, and TopMetal2
carries only power. TopMetal2 lines must be at least 5 um apart where one is
wider than 5 um and they run side by side for more than 50 um. The closest
such pair is 6.000 um apart (run 26). Over the table SRAMs the
broadcast runs east and west on Metal5, and TopMetal1, which is vertical,
carries the drops to the partitions.

10. Budgets
===========

The timing targets are at the slow corner (1.08 V, 125 C) with 0.3 ns setup
and 50 ps hold uncertainty and 5% on-chip variation. Hold must also be met
at the fast corner. The main margins are below.

====================================  =====================================================
Path                                  Budget
====================================  =====================================================
converter pin to capture register     10 - 6.5 - 0.3 = 3.2 ns
capture register to partition         one cycle
pixel register to pin, ``pix_ready``  10 - 4.5 - 0.3 = 5.2 ns, ``pix_ready`` loads the skid
AXI4-Lite                             20 - 8 - 0.3 = 11.7 ns from ``s_axi_aclk`` at its pin
partition ports                       6 ns outside and 4 ns inside, registered both sides
SRAM data out to read capture         10 - 6.4 - 0.3 - 0.35 (derates) - setup, about 2.8 ns
accumulator loop                      one cycle
====================================  =====================================================

The static IR-drop limit of 3% per rail is shared as 1.5% in the partition
and 1.5% at the top.

11. Size
========

The architecture estimated 17,000 placed cells for the partition and 11,000
for the top. Synthesis gave far fewer, with ``TAPS`` already at its maximum
of 4, so the size is corrected to the counts below. No logic is added to
reach a size, and no function is removed. The counts are those of run 26
of runs/, the first release candidate, with the flip-flops traced on the
scan chains of the final netlists. Release 1.0 (run 33) placed 13,723 and
15,016 cells.

===========  ===============================  ==============  ============
Level        Synthesis (without ABC buffers)  Placed, final   Flip-flops
===========  ===============================  ==============  ============
partition    11,586                           13,599          864
top          8,375                            15,605          2,871
===========  ===============================  ==============  ============

With four partitions the core holds about 70,000 placed cells and 19 SRAMs.

12. Throughput
==============

The sustained workload runs all four channels every cycle with 8 kHz
bidirectional lines of 1,024 windows and 1,024 output pixels and
``pix_ready`` high. Its figure ``line_cycles`` is the largest number of
cycles from the capture edge of a line's last sample to the edge at which the
line's last word is taken on the pixel port. The limit is 4,200.

13. RTL freeze
==============

The RTL of both levels is frozen from commit e5ee80c. A later change of the
RTL needs a reason from a report or a failing test, and is recorded with it
in runs/.

14. Release 1.1
===============

Release 1.1 makes ``DROPPED`` clearable while acquisition runs. Any
AXI4-Lite write to 0x0020 with a byte strobe set clears the count, and a
drop that meets the clear is counted after it (*barinas-pxi interface and
registers*, sections 3 and 4.2). Everything else is as in release 1.0.

The register unit decodes the write and holds the request for the whole
``cfg_clk`` cycle that follows the ``s_axi_aclk`` edge at which the write's
address and data handshakes are both complete. That cycle spans two edges
of ``clk``, so the core takes the clear only at the second one, which is
also the next ``cfg_clk`` edge. The divider's state gives that edge, and no
register or synchronizer is added, because ``cfg_clk`` is ``clk`` gated on
every second edge and the crossing is timed as a synchronous one. During
the clear the counter's next-state logic sees a count of 0, so the drops of
that edge are added to 0. A read issued after the write response is sampled
after that edge and cannot return the old count.

Release 1.1 was made as an ECO on the routed top of release 1.0, with
its RTL and bench changes kept as patches. The gates, their places and the
nets that were routed again are listed in the change record (*barinas-pxi
release 1.1 change record*). The RTL and bench now contain the change, and
the top is built from them.

The change adds no register, so the flip-flop counts of section 11 and
the chain lengths of the integration notes still hold.

15. Low-power revision
======================

Release 1.2 does the work of release 1.1 cycle for cycle at the ports with
less power. The workload power that sign-off measures at the typical corner
(1.20 V, 25 C) must fall from 55.90 mW to at most 47.5 mW, with every other
target of sections 10 to 12 still met and the outlines of section 9 kept.

15.1 Two measures
-----------------

Sign-off counts the top's own cells on the activity of the whole
``workload`` run of the top bench, and each of the four partitions at the
power of its own bench's ``traffic`` run. That run drives random values on
partition inputs whose valid is low, which the top never does, and about a
third of the workload run loads tables before acquisition starts. A change
can therefore lower sign-off's figure and not the chip's power. Each level
is therefore also measured during acquisition. Both levels' final netlists
are simulated on the workload run, and the power of the top's cells and of
each partition is computed with the typical corner and the extracted wires
from the activity between the first line start after the last table
write and the end of the run, which holds six line starts and the
readouts of six lines. The record of each measurement gives the share of
its cycles in which a readout runs (57% in release 1.1), since a steady
acquisition reads out in 4,096 cycles of every 6,250 and a window with a
larger idle share favours clock gates over the resampler change.
A change is kept only if the acquisition power of the units that it
touches falls by more than 1% of their release 1.1 figure.

15.2 Power at release 1.1
-------------------------

The power of release 1.1 by class is below, from sign-off's power check
on the release layouts (run 36 of runs/). The partition's figure is one
partition, and the top counts four of them as macros.

=====================  ===========  ==========
Class                  Partition    Top cells
=====================  ===========  ==========
clock network          2.29 mW      13.62 mW
flip-flops             2.37 mW      8.70 mW
combinational          3.35 mW      0.64 mW
SRAM macros            0.19 mW      0.10 mW
total                  8.21 mW      23.06 mW
=====================  ===========  ==========

The top's clock network is the largest single item. Its tree is built of
``sg13g2_buf_16`` cells alone, 945 of them for 2,871 flip-flops, and most
of its power is the internal power of those cells and the input
capacitance that each presents to the level above. The partition's tree
is built the same way. Of the top's flip-flops, about 1,050 load only on
an enable and about 740 in the broadcast stages load every cycle, and all
of them take the free-running clock. In the partition, the
multipliers of the resampler see a new tap in every cycle of a readout,
while their result is kept once in four cycles, and in the ``traffic`` run
the coefficient word at their other input changes in every cycle.

The SRAM macros take 0.10 mW at the top and 0.19 mW in each partition, so
reads that the data flow does not need are not worth removing. The
candidates that keep a line-buffer tap or a coefficient word instead of
reading it again are therefore dropped.

15.3 Changes
------------

The changes are below, with the saving expected in sign-off's figure.
The acquisition saving of each is given in the power change record
(*barinas-pxi release 1.2 power change record*).

====  ====================================================  ==========
Id    Change                                                Expected
====  ====================================================  ==========
L1    clock trees of both levels from ``sg13g2_buf_2`` and   -8 mW top,
      ``sg13g2_buf_4``, with the cluster size and            -1 mW each
      diameter of section 15.5                               partition
L2    clock gates on the broadcast stages (section 15.4)     -2 mW
L3    clock gates on the top's enabled registers              -2 mW
      (section 15.4)
L4    resampler multiplier inputs held at zero outside       -1 mW each
      ``coef_valid``                                         partition
L5    partition input registers of the coefficient word      -0.5 mW each
      and window fields gated by their valid                  partition
====  ====================================================  ==========

The expected savings overlap. L1 and the gates of L2 and L3 both lower the
leaf power of the gated registers, and L4 and L5 both act on the
coefficient word, so the sum of the column is an upper bound. With both
overlaps counted in full the top falls to about 41 mW.

The hold repair keeps its margins (0.04 ns at the top, 0.10 ns in the
partition). The hold misses that the flow shows and sign-off does not come
from the flow's session with two corners loaded, in which a generated
clock takes the slow corner's latency up to its gate at the fast corner
too (run 37 of runs/). They are confined to paths that start or end on
``cfg_clk`` or ``s_axi_aclk``, and the delay cells of both levels take
0.24 mW at the top and 0.13 mW in each partition, so no margin is given up
for them. The smaller tree buffers also make each leaf's arrival follow its
wire load more closely, which argues for keeping the margins.

15.4 Clock gates
----------------

Every new gate is a ``pxi_clock_gate`` with ``test_mode`` on its test
enable, as the existing ones, so that every flip-flop is clocked in scan
shift. A gated register holds its value while its enable is low. Each
group is gated only where the value that it holds is never used, or is
used unchanged, while the enable is low, so the ports see exactly the
cycles of release 1.1.

For a register that already had an enable, the gate's enable is the
complement of the condition under which release 1.1 holds the register,
taken over every assignment of the process. Synchronous clears, restarts,
exits from saturation and the ``DROPPED`` clear are load conditions as
much as a count, so a frame counter cleared by a new enable, a saturated
period counter restarted by a sync edge and a ``DROPPED`` count cleared on
an edge without a drop all keep their release 1.1 behaviour. The groups
are below.

=====================================  =============================  ==============================================
Register group                         Enable                         Why the held value is safe
=====================================  =============================  ==============================================
broadcast coefficient word, each       coefficient valid at the       the partition takes the word only with its
stage                                  stage input                    valid
broadcast window index, reciprocal     window end at the stage input  the partition's dump register takes them only
and half, each stage                                                  at a window end
broadcast channel offsets, each stage  line start at the stage input  the window sequencer copies the offsets on
                                                                      the edge that registers ``win_start`` of a
                                                                      begun line, never for a dropped start, so
                                                                      the stage output changes on the same edge
                                                                      as before
window sequencer cache entries         the entry's own load           unchanged, the register had this enable
window sequencer entry queue           a queue write                  unchanged
window sequencer window output         a window end                   unchanged
window sequencer offsets               a line start                   unchanged
other enabled registers of the top     their present enable           unchanged, the register had this enable
partition coefficient word input       ``coef_valid``                 the resampler takes the word only with its
                                                                      valid, one edge later
partition window index, reciprocal     a window end code              the dump register takes them only at a window
and half inputs                                                       end, one edge later
=====================================  =============================  ==============================================

The read index and half are not gated, because they are valid in most
cycles of a readout. The window end code, line start, valid bits and
samples are not gated.

A gate costs its own internal power and clock pin, about that of eight
flip-flops that it stops. A group of n flip-flops whose enable is high in
a share d of the acquisition cycles is therefore gated only where
n (1 - d) is at least 8. A counter whose enable is high in nearly every
cycle, such as the tracker's period counter, stays on the free-running
clock. Groups of one enable are gated together even when they lie in
different processes. The record of the revision gives n and d for each
group.

Each gated register has an assertion in the RTL, in simulation only, that
compares it with an ungated copy of the release 1.1 logic. Where the held
value is used (the offsets and every register that had an enable), the
comparison is made in every cycle, and elsewhere whenever the value is
used. A fault of the sign-off configuration shows that the locked bench
fails when an enable is held low. An enable held high only costs power, so
a mutant of that kind survives by design.

15.5 Clock trees
----------------

The trees are built from ``sg13g2_buf_2`` and ``sg13g2_buf_4``. A
``sg13g2_buf_4`` presents 3.7 fF to the level above against 17 fF for a
``sg13g2_buf_16``, and drives a leaf cluster of 8 flip-flops within 100 um
with a transition near 0.1 ns at the typical corner. Sign-off holds the
register pins to 0.15 ns at the typical corner. A few buffers of the tree
drive long branch nets, so after the tree is built every clock buffer
whose sinks see more than 0.15 ns at the slow corner, about 0.10 ns at the
typical one, is sized up once, to ``sg13g2_buf_8`` at most. The same
holds for the sinks of every clock gate, because the tree builder gives
each gate's output a tree of its own. In trials on release 1.0's placed
levels (run 37 of runs/), the top's tree took 5.7 mW against 13.6 mW and
the partition's 1.6 mW against 3.9 mW, with default activity and the
placement's wire estimates. Six of the partition's tree buffers were sized
up, and its worst register pin then read 0.094 ns at the typical corner.

The partition is built first, and the top's tree is balanced against the
insertion delay of its new timing views. The boundary between the levels
is judged by the flat timing across the hierarchy (section 10).

The smaller tree removes about 12,000 um2 of cell area from the
partition, so its utilization falls from 52.0% to about 50% with the
outline kept. The plan's 52% is the first outline's target, and the
outline is not made smaller for the revision.

15.6 Resampler operands
-----------------------

The eight partial-product multipliers take the coefficient word ANDed with
``coef_valid``, so outside the cycle in which the products are registered
one input of every multiplier is zero and the array does not follow the
taps that shift through it. The products are registered only with
``coef_valid``, so the result is unchanged. The multiplier path has
2.75 ns of slack at the slow corner in release 1.1, which covers the AND
gate and the fanout of ``coef_valid``.
