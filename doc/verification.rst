===================================
barinas-pxi top-level verification
===================================

1. Testbench
============

The top level is checked by one self-checking testbench, ``pxi_top_tb``,
against a bit-exact reference model written from the specification. The
model (``model/pxi_model.py``) follows the scan-phase tracker, the line
starts and drops, the frame counter and the register file cycle by cycle
where the specification gives cycle numbers, and computes every pixel word
with the arithmetic of the specification (sections 4.2, 4.3, 5.1 and 5.2).
It is plain Python 3 with no package beyond the standard library.

The generator ``tests/cases/generate.py`` builds each run's scenario, runs
the model on it and writes the case files below into ``tests/cases/<run>/``.
Every file starts with a comment line that names its generator. The
testbench reads them with ``$readmemh`` and needs no other input.

============== ================================================================
File           Content
============== ================================================================
``params.hex`` line, access and event counts, converter gaps, run flags, end
``axi.hex``    register and table accesses with their expected responses
``core.hex``   scanner, ``pix_ready`` and reset events by scenario cycle,
               sync pulse trains
``info.hex``   one record a scanned line: start, last sample, frame, epoch
``words.hex``  the expected pixel words of every scanned line in order
============== ================================================================

The generator is run again after any change of the model or of a scenario:

.. code-block:: text

   python3 tests/cases/generate.py

1.1 Timing conventions
----------------------

The testbench counts ``clk`` edges and drives every input 1 ns after a
rising edge, so the value that the design takes at edge t is exact. A run
first holds both resets high for 16 cycles and then asserts both for 8
cycles. It then loads the tables and registers over AXI4-Lite as fast as the
slave answers. Scenario cycle 0 is 16 edges after the last of these
accesses, and every event of the case files counts from there, so the case
files do not depend on the slave's speed. The 16 cycles come first because
the configuration registers behind gated clocks are reset only by a falling
edge of their asynchronous reset, which a two-state simulation that starts
with the resets low would not have.

The converter samples are a function of the scenario cycle t and the
channel c alone, which the model reproduces. A 32-bit multiply-xorshift hash
h of t and c gives sample 0 from bits 11 to 0 and sample 1 from bits 23 to
12, and bits 8 and 7 of t choose one of four shapes for each block of 128
cycles, so that every window sees the full 12-bit range, near full scale,
near zero or the two extremes. With the offsets of the runs, negative window
sums and saturation of the normalizer and of the resampler at both ends
occur on every line. Runs with converter gaps drop ``adc<c>_valid`` for one
pair in eight on the chosen channels, again by a hash of t and c.

Register accesses that change a line parameter, and status reads, are
placed at least 150 cycles away from every sync edge and line start. The
testbench fails a run if such an access starts more than 40 cycles after
its scenario cycle, because the model places its effect there.

1.2 Output check
----------------

Every word taken on the pixel port (``pix_valid`` and ``pix_ready`` high at
an edge) is collected into the current line until ``pix_eol``. The line is
then matched against the model's ordered list of scanned lines. The first
line at or after the last match that has the same length and the same words
is taken, and the lines passed over are counted as dropped by the design.
Lines that the model drops from timing alone (a start during integration, a
start cancelled by the next sync edge) are not in the list and are counted
in the model's figure of the ``DROPPED`` register instead. A run without
``pix_ready`` stalls is strict and fails on any line passed over.

For each delivered line the testbench also checks the following.

* ``pix_sof`` is set on the first word exactly when no earlier delivered
  line belongs to the same frame, and on no other word.
* ``pix_eol`` is set on the last word only, since a line of the wrong length
  matches nothing.
* While ``pix_valid`` is high and the word is not taken, the word, ``pix_sof``
  and ``pix_eol`` stay unchanged.
* A line cut short is accepted only when ``rst_n`` was asserted during it,
  and its words must be a prefix of a scanned line.

At the end of a run every scanned line of the last core-reset epoch must
have been delivered, no line may be open, and every access must have
finished. Each ``DROPPED`` read compares the register with the model's
count plus the lines passed over since the last core reset.

1.3 AXI4-Lite master and monitor
--------------------------------

The master runs on the forwarded ``s_axi_aclk``. It holds every valid until
its ready, judges handshakes on the edges where ``s_axi_aclk`` rises and can
send the address or the data two edges early, or hold ``bready`` and
``rready`` low for three edges. When ``s_axi_aresetn`` falls it drops every
valid and abandons the transfer. The monitor ``pxi_axi_monitor`` fails a run
on a response without a request, a response that changes before it is
taken, a read accepted while a write is open or the reverse, and any ready
or valid output high more than three cycles into a configuration reset.
The monitor and the pixel port checks start with the power-on reset,
because the state of the design before it is arbitrary in a run from a
random start.

2. Runs
=======

The runs are listed below. Each is one plusargs entry of the bench in
``design.json``, and signoff adds ``+period_ns`` last. The last column names
the finding of the *barinas-pxi plan review* (section 1) or the case of the specification that the
run shows.

============ ============================================================ ======================
Run          Content                                                      Shows
============ ============================================================ ======================
workload     8 kHz bidirectional lines (period 12,500 cycles), 1,024      throughput limit,
             windows of a sinusoidal length profile (7 to 31 samples,     activity for power
             10,546 samples a line), 1,024 output pixels, all channels
             every cycle, ``pix_ready`` high, six lines
bounds       shortest windows (2 samples), window counts 512, 300,        R2, R3
             1,024 and 1, forward and reverse, source indices 0 and
             N - 4 to N - 1, then the first map entry moved to
             source 1,023 so that forward lines read N - 1 first
phases       a different phase on every output pixel, phases 0 and 63,    R8
             random and negative coefficients, saturation at both ends
control      table writes and reads while running (SLVERR, read 0,        R4
             unchanged), window and pixel counts, an offset, the phase
             delay and the inversion bit written during a line, the
             enable cleared during integration, the idle bit, the
             enable cleared after the scanner stopped (idle without a
             line end, table access)
resets       ``rst_n`` alone in mid-line after random traffic,            R1, R5
             ``s_axi_aresetn`` alone in mid-line, both together after
             random writes, each reset at its minimum length in each
             of 12 cycles of a write and of a read, ``rst_n`` in each
             of 16 cycles of a table write and of a table read while
             idle (the access is issued again after the reset), an
             access in the first cycle after each reset
tracker      ``line_dir`` changing with ``line_sync``, one cycle before   R6, line starts
             it and 11 cycles after it, phase delay 0, odd periods,
             the inversion bit, starts cancelled by the next sync edge,
             both starts of a period cancelled at once in frames of 4,
             periods of 12 cycles whose two lines both begin before
             the direction is taken (first line in half 0 and in
             half 1), a period of 7 cycles whose line takes its
             direction at the next sync edge, shrinking periods with
             a second and a first start at E' + 2 (taken) and at
             E' + 3 (cancelled), sync edges every second cycle up to
             ``DROPPED`` saturation at 65,535
drops        ``pix_ready`` low for 13,500 cycles, lines dropped with      R10
             neither half free, frame length 3 so that frames lose
             their first line
windows      windows of 2 to 127 samples, window ends after sample 0      integrator cases
             and after sample 1, converter gaps on channels 1 and 3,
             starts during integration
stalls       ``pix_ready`` low in 35% of cycles by a hash of the cycle,   output flow control
             window and pixel counts changed from line to line while
             the previous line is still read out
axi          reset values, read-only registers, byte strobes on           register and
             registers and all three tables, unmapped addresses, low      transfer cases
             address bits, write and read in the same cycle, address
             or data first, held responses, counts of 0 and above
             1,024
============ ============================================================ ======================

3. Read latency
===============

The specification limits the line-buffer read to 4 cycles from the read
index in the partition's input register to the pixel in the tap register.
``scripts/read_latency.sh`` builds the bench with ``pxi_read_latency_monitor``
bound into every ``pxi_line_buffer``, runs the workload and fails when the
run fails, when the figure is missing or when it is above 4. The monitor
counts the cycles from each ``read_valid`` to the matching ``tap_valid``,
compares each tap with a copy of the words written to that half, and prints
``FIGURE read_latency_cycles N`` with the largest count of all four
channels. The script builds the bench with Verilator itself, with the
kit's SRAM models and a model of the clock-gate cell
(``tb/sg13g2_slgcp_1.sv``), because the kit's cell library does not build
in Verilator.

.. code-block:: text

   scripts/read_latency.sh

4. Partition testbench
======================

``pxi_channel_tb`` drives one ``pxi_channel`` at its own ports, with no top
around it, and checks ``out_valid`` and ``out_pixel`` in every cycle. It is
written from the specification (sections 4 to 7) and from the partition
ports in *barinas-pxi interface and registers* (section 2), and it computes
the expected pixels itself. It is the bench of the partition's sign-off
configuration, so it serves the partition's coverage, mutants, gate-level
runs and power, while the top's bench tests the four partitions where they
stand. It reads no case files. Each run draws its traffic from a built-in
generator, and ``+seed=N`` gives other traffic.

4.1 Traffic
-----------

The bench drives every input 1 ns after a rising edge of ``clk``. It sends
traffic that the top never sends but the partition's ports allow, and keeps
every rule that the specification states for them.

* Each pair is sent two cycles before its window control, with lines of 1
  to 1,024 windows of 2 to 127 samples and window ends after either sample.
  A third of the lines drop ``smp_valid`` for one pair in eight. The offset
  changes only with ``win_start``, and the reciprocal is round(65536 / L) on
  half of the lines and random on the others.
* Lines go to the two halves in turn, and one line in six goes to the same
  half as the line before.
* The four reads of a pixel come on consecutive cycles, at the addresses
  that the specification gives for forward and reverse lines (section 5.1
  there). The source indices step through the line, pass N - 1 and jump at
  random. Pixels of the two halves are interleaved, with gaps of 0 to 200
  cycles between pixels.
* A line is read from D = 5 cycles after its last window end on, and it is
  still read while the next line of its half overwrites it. A pixel whose
  read would meet a write of the same bank in one cycle is held back.
* The coefficient word comes 4 cycles after the fourth read, from a table of
  64 phases whose four taps all differ.
* Data inputs carry random values while their valid is low.

4.2 Checks
----------

The expected behaviour is computed edge by edge from the values that the
partition takes. It forms the window sums, the pixels and the output
pixels with the arithmetic of the specification (sections 4.2, 4.3 and 5.2
there). It writes each pixel into an image of the line buffer 6 edges after
its window control, reads each tap 2 edges after its read index, and expects
the output pixel 4 edges after the coefficient word. The core reset clears
flip-flops only, so the words of the line buffer survive it, and a write
that has not reached its bank when the reset falls is lost.

At every falling edge of ``clk`` the bench checks the following.

* ``out_valid`` is high exactly at the expected edges, with the expected
  ``out_pixel``.
* From the fall of ``rst_n`` until the first pixel after it, ``out_valid``
  and ``out_pixel`` are 0. This is also checked 0.1 ns after each fall.

The bench also fails when its own traffic breaks a rule (a read of a word
never written, a coefficient word without its four reads, a window end
outside a line), and when a case that the run is built to contain did not
occur.

4.3 Runs
--------

The two runs are below, with the figures that they printed in the
partition's sign-off of the release run (run 33 of runs/), at a clock
period of 10 ns. The cycle count is that of ``clk`` over the whole run.

========== ================================================================ =========
Run        Content                                                          Cycles
========== ================================================================ =========
traffic    No reset after the power-on reset, 51 lines (13 of more than     242,955
           512 windows), 21,215 pixels checked, 12,925 of them on reverse
           lines and 13,140 after a switch of half, 4,634 cycles in which
           a pixel was held back by a bank write
resets     127 core resets of 4 to 12 cycles (4 cycles in three of          160,709
           eight), 300 to 2,000 cycles apart. The traffic goes on through
           each reset. A pixel is placed so that its coefficient word
           meets the last edge of the reset (108 resets), and a line and a
           pixel begin on the first edge after it (127 and 103 resets).
           16 resets fall while ``out_valid`` is high. 13,602 pixels
           checked, 67 pixels and 71 writes cut by a reset
========== ================================================================ =========

To show that the checks fail, each run was made on a copy of the bench
whose resampler rounding constant was 4,096 instead of 8,192 (run 27 of
runs/). Both failed on the first pixel that the change moved, the traffic
run with ``BENCH FAIL pixel 121f, expected 121e`` at edge 748. A copy with a
normalizer constant of 2,047 instead of 2,048 failed both runs, the traffic
run at edge 32,378 (``pixel 92e0, expected 92df``).

5. Results
==========

The runs below are those of the top's sign-off in the release run (run 33
of runs/), which builds the bench with Verilator 5.046 at a clock period of
10 ns. The cycle count is that of ``clk`` over the whole run.

============ ======= ======= ==========================================================
Run          Result  Cycles  Figures and remarks
============ ======= ======= ==========================================================
workload     pass    87,177  ``FIGURE line_cycles 4121``, six full lines, limit 4,200
bounds       pass    59,137  16 lines, 8 with window counts 512, 300, 1,024 and 1 each
phases       pass    27,573  4 lines of 256 pixels
control      pass    36,989  8 lines, no drop
resets       pass    46,029  one line cut by the core reset after 62 words, 58 core
                             resets in all
tracker      pass    117,377 39 lines, 65,612 starts cancelled and 3 dropped during
                             integration, ``DROPPED`` read as 65,535
drops        pass    51,681  9 lines dropped by the design and counted in ``DROPPED``
windows      pass    27,045  2 starts during integration dropped and counted
stalls       pass    36,373  8 lines of changing counts, no drop
axi          pass    64,723  8 lines with clamped counts
============ ======= ======= ==========================================================

The workload figure is the one that the sign-off goal reads as
``bench_line_cycles``. In the same run, coverage was 99.8% of lines and
97.8% of branches, and the design check passed.

``scripts/read_latency.sh`` on the same RTL prints
``FIGURE read_latency_cycles 4`` over 98,304 checked reads of the four line
buffers, with no data mismatch (run 26), and printed the same figure in the
release run (run 33). To show that the script fails, it was run on a copy of
the RTL with one more register stage between the read index and the SRAM
address, with the line buffer's latency assertion moved with it (run 27).
The monitor then reported ``read took 5 cycles`` in channel 0 and the script
exited with status 1.

The checks of the bench were each seen to fail once on changed case files
(run 27), as follows.

* One changed word of the fourth workload line, reported with its pixel,
  channel, expected and seen values.
* A changed frame of one line in the drops run (``pix_sof`` missing on the
  first word).
* An expected ``DROPPED`` count one higher than the design's.

The cases of the line-start boundary were generated once more from a model
that took starts up to E' + 1 only, and once from one that took them up to
E' + 3. The tracker run failed in both cases, first on the line that the
design started at 40698 (reported as a mismatch against the next expected
line, of 41000), then on the line of 41448, which the design cancelled. A
model that let ``DROPPED`` wrap at 16 bits made the run fail on the read at
114400 (65,535 seen, 71 expected).

5.1 Mutants
-----------

The mutants were drawn by the sign-off command for the top with the
default seed and with ``--seed 2`` and ``--seed 3``, and for the partition
(``signoff run signoff/pxi_channel.toml --only mutants``), whose bench runs
the workload alone. The counts below are caught mutants of the 30 drawn over
all modules and of the 20 drawn in control logic, before and after the
table-access sweep of the resets run and the short periods, boundary starts
and pulse trains of the tracker run. The bars are 26 and 14 at both
levels. These draws were made with ``--only mutants`` while the cases were
written, and they are not recorded in runs/.

======================  ==========  ==========  ===================================
Draw                    Before      After       Caught by the new cases
======================  ==========  ==========  ===================================
top, default seed       29, 17      29, 18      half record of the second line
top, seed 2             26, 17      29, 17      inversion register, half record,
                                                read-ready half select
top, seed 3             28, 16      29, 17      map read enable, frame count of two
                                                starts that close a frame
partition, top bench    25, 14      25, 14      none
partition, own bench    25, 14      26, 15      lost reset of ``out_valid`` (as
                                                ``rst_n`` falls) and of
                                                ``coef_valid_pin`` (coefficient
                                                word on the last reset edge)
======================  ==========  ==========  ===================================

With the top's bench alone, the partition's draw is below its bar of 26
over all modules. The partition testbench (section 4) is therefore the
bench of the partition's sign-off, and with it the same draw reaches both
bars. Its other survivors survive both benches, for the reasons in
section 6.

The release run (run 33 of runs/) drew the default seed at both levels. The
partition's bench caught 26 of 30 over all modules and 15 of 20 in control
logic, with 1 mutant proved equivalent, and covered 100% of lines and
97.2% of branches. The top's bench caught 30 of 30 and 18 of 20, with 4 and
2 mutants proved equivalent, and covered 99.8% of lines and 97.8% of
branches.

5.2 Gate-level runs
-------------------

The partition's gate-level check runs ``traffic`` and ``resets`` of the
partition testbench on the synthesized and on the final netlist, each from
random start seeds 1 to 3 and from all ones. The top's check runs all ten
runs of the top's testbench in the same way. All 4 and all 20 items passed
in the release run (run 33).

A gate-level run of the top's bench failed at first from seed 1 and from
all ones with ``BENCH FAIL axi: write response without a write`` at the
first clock edge. The AXI4-Lite monitor judged the slave's outputs before
the power-on reset, while they held their random start values, so the
monitor and the pixel port checks now start with the power-on reset.

The line buffer's assertions (``tap_valid == read_history[3]`` and the bank
check) are enabled only after the first core reset. Before it, the line
buffer is in its random start state, because the synchronized reset takes
two edges to reach it. The two branches of that guard are the partition's
two uncovered branches. The gate-level runs do not contain the
assertions.

6. Not covered
==============

The following cases are not exercised by any run of the locked benches.

* A period at the counter limit of 2^24 - 1 cycles, which would take 16.8
  million cycles of simulation. The port-edge runs of section 9 check it on
  Verilator, outside the locked benches.
* A period of 524,288 cycles or more, the shortest that sets bit 18 of the
  half period used for the second start. It would take over 0.8 million
  cycles, about seven times the tracker run. The port-edge run
  ``long_period`` of section 9 checks a period of 600,001 cycles on
  Verilator, outside the locked benches.
* Test mode beyond the shift. The scan shift check shifts all twelve chains
  (run 33 of runs/), but no run exercises the design's function with
  ``test_mode`` high, such as the bypass of the reset synchronizers.
* A sync edge closer than 150 cycles to a register write.
* ``line_dir`` sampled at a cycle other than E + 8 inside the stable time of
  E to E + 10, which the interface rules out, so only changes at E - 1, E
  and E + 11 are driven.

The mutants below survive every run. Each reason names the property of the
design that hides the change at the ports, except for the half period,
which is a long counter. In the draw column, top 1 is the top's default
draw, and top 2 and top 3 are those of ``--seed 2`` and ``--seed 3``.

+--------------------------------------------------+-------------+-----------------------------------------------------+
| Mutant                                           | Draw        | Reason                                              |
+==================================================+=============+=====================================================+
| ``tap_load`` or ``tap_valid`` stuck at 1, bank   | top 1,      | the four reads of a pixel always come on four       |
| 0 read enabled in idle cycles (line buffer)      | partition   | consecutive cycles, so the three earlier taps at    |
|                                                  |             | the coefficient edge are the pixel's own, whatever  |
|                                                  |             | the tap register takes in other cycles              |
+--------------------------------------------------+-------------+-----------------------------------------------------+
| retry of the table access goes to the wait       | top 1       | the wait state issues the same access again one     |
| state                                            |             | cycle later, since the idle bit is set from the     |
|                                                  |             | first cycle after the core reset, so only the       |
|                                                  |             | response latency changes, which is not specified    |
+--------------------------------------------------+-------------+-----------------------------------------------------+
| window or coefficient capture enable stuck at 1  | top 1, 3    | each capture register is read only in the cycle     |
|                                                  |             | after an enabled capture (sequencer tags, the       |
|                                                  |             | access unit, ``coef_valid``)                        |
+--------------------------------------------------+-------------+-----------------------------------------------------+
| bit 1 of the flight counter inverted in its      | top 2       | the counter steps 0, 3, 2 instead of 0, 1, 2 and    |
| increment                                        |             | is only compared with 2                             |
+--------------------------------------------------+-------------+-----------------------------------------------------+
| ``half_period[18]`` stuck at 0                   | top 2       | needs a period of at least 524,288 cycles, which    |
|                                                  |             | no locked run has. The port-edge run                |
|                                                  |             | ``long_period`` (section 9) catches the change,     |
|                                                  |             | but sign-off's mutant runs do not include it        |
+--------------------------------------------------+-------------+-----------------------------------------------------+
| lost reset of ``out_valid``, ``sum_valid``,      | top 2       | the input of each comes from a register that the    |
| ``partial_valid``, ``dump_valid`` or             |             | same reset clears, so the first of at least four    |
| ``coef_valid_pin``                               |             | clock edges in reset clears it too                  |
+--------------------------------------------------+-------------+-----------------------------------------------------+
| lost reset of ``partial_valid`` (resampler) or   | partition   | each drives only registers that the same reset      |
| ``dump_valid`` (integrator)                      |             | holds, and the first clock edge in reset loads it   |
|                                                  |             | with 0 from a register that the reset clears        |
+--------------------------------------------------+-------------+-----------------------------------------------------+
| lost reset of ``pair`` in the resampler          | partition   | it is loaded at the edge after each coefficient     |
|                                                  |             | word, before the sum register reads it              |
+--------------------------------------------------+-------------+-----------------------------------------------------+
| lost reset of ``earlier`` in the resampler       | partition   | a pixel whose coefficient word is taken after a     |
|                                                  |             | reset has its four reads after it too, unless       |
|                                                  |             | some reads fell in the reset, and the               |
|                                                  |             | specification gives no value for such a pixel       |
+--------------------------------------------------+-------------+-----------------------------------------------------+
| ``pair_valid`` stuck at 1 at the sum register's  | top 3       | the sum register then loads in every cycle from     |
| clock gate                                       |             | the pair register, which changes only in the cycle  |
|                                                  |             | before the enabled load                             |
+--------------------------------------------------+-------------+-----------------------------------------------------+
| ``clamp_valid`` stuck at 1 as the load           | top 3       | ``rd_index`` and ``rd_half`` are used by the        |
| condition of ``rd_index``                        |             | partitions only with ``rd_valid``                   |
+--------------------------------------------------+-------------+-----------------------------------------------------+
| cache load condition inverted for                | top 3       | ``load_index`` is then cleared in every cycle       |
| ``load_index``                                   |             | outside a load and not in its first cycle, where it |
|                                                  |             | already holds 0                                     |
+--------------------------------------------------+-------------+-----------------------------------------------------+
| ``write_bank[1]`` stuck at 0 in the read mask    | partition   | it acts only when bank 1 is read and written in     |
| of bank 1                                        |             | one cycle, which the specification rules out        |
+--------------------------------------------------+-------------+-----------------------------------------------------+

7. Release 1.1
==============

Release 1.1 makes ``DROPPED`` clearable by a register write (*barinas-pxi
interface and registers*, sections 3 and 4.2). The top bench gains the
checks below and two runs, with cases under ``eco/cases/`` that
``eco/cases/generate.py`` writes from the release's case generator and
model. A plusarg ``+cases`` points the bench at that folder. At release 1.1
the bench change was a patch applied to a copy of ``tb/``. It is now part
of ``tb/pxi_top_tb.sv``, and the two runs are in ``design.json``.

7.1 Checks
----------

The bench keeps its own model of the count. Each case lists the edges on
which drops are counted, a dropped start on T - 1 and a start cancelled by
the sync edge E on E + 2. A write to 0x0020 with a strobe set clears the
model on the edge at which the slave raises ``s_axi_bvalid``, a core reset
clears it, and it saturates at 65,535. Every read of ``DROPPED`` in these
cases is compared with the model, and a read whose window holds a counted
drop fails the case itself. A new access kind aims the response of a write
at a chosen edge, using the response latency measured on the write before,
so that a clear can be placed on a drop's edge and on the edges beside it.
Each case also names the meeting cases that it must reach, and the run fails
at its end if one of them never happened.

7.2 Runs
--------

The two runs are below.

============== ============================================================ ======================
Run            Content                                                      Shows
============== ============================================================ ======================
clear          drops of starts that arrive while a line is integrating;     section 4.2: clear in
               counting with no clear, a write with no strobe, clears       traffic, read after
               between drops with every strobe pattern, data value and      the response, resets
               address bits 1 and 0, each read at once after its
               response; a write and a read together; a clear with its
               response held; a configuration reset, then a core reset
               and then both, each followed by a clear in its first
               cycle; both resets swept over 12 cycles of a clear; clears
               aimed at a dropped start's edge and the edges beside it
clear_cancel   starts cancelled by the next sync edge; clears aimed at a    section 4.2: clear
               single drop and the edges beside it on both clock phases;    meeting one or two
               sync trains that put two drops on one edge, with a clear     drops, saturation
               on it (reads 2); 65,600 drops to saturation, reads of
               0xFFFF and a write with no strobe; a clear at saturation
               that meets a drop, after which counting resumes
============== ============================================================ ======================

The first version of the cases counted a dropped start on T, as the
specification then gave no edge for the count. The clear run failed on the
patched RTL (``DROPPED read at edge 36011: 0, expected 1``), because the
line control counts the drop on the edge before the one that takes the
first pair. The interface specification now states T - 1, the cases were
written again from it, and both runs pass.

7.3 Faults and mutants
----------------------

Seven patches in ``tests/faults/`` each break the clear, and each is a
``[[fault]]`` of the top's sign-off configuration. Each must make the run
``clear_cancel`` fail. At release 1.1 they were patches of the ECO's RTL
copy in its own configuration, and sign-off's ``faults`` check
(``build/signoff_runs/eco_function``, 17:16 UTC on 26 December) caught all
seven, with these first failing lines.

==================================  ==================================================
Fault                               First failing read of 0x0020
==================================  ==================================================
no clear                            data 3, expected 0 (edge 4319)
clear one ``clk`` edge early        data 1, expected 0 (edge 5819)
clear one ``cfg_clk`` cycle late    data 0, expected 1 (edge 5017)
clear overwrites the drop           data 0, expected 1 (edge 5017)
strobes 3 and 2 do not clear        data 2, expected 1 (edge 7565)
a write with no strobe clears       data 1, expected 2 (edge 13173)
saturation kept over a clear        data 0xFFFF, expected 0x60 (edge 89623)
==================================  ==================================================

The early clear is not caught by the run ``clear``, since its dropped
starts lie one edge from the cancelled ones. The bench's own guards were
each seen to fail once on a bad case outside the repository: a read window
that spans a drop, a write aimed too late, a response off its aimed edge, a
meeting case never reached and a missing drop list.

In the same sign-off run the patched top's bench caught 30 of 30 mutants
over all modules and 18 of 20 in control logic, and covered 99.8% of lines
and 97.8% of branches. The two survivors are those of release 1.0 (the
table-access retry and the window capture enable, section 6). The release
run of release 1.1 (run 35 of runs/) gave the same counts, caught the
seven faults again, and passed all 12 runs on the RTL and on each of the
synthesized and final netlists (24 gate-level runs, each from four start
states).

7.4 Not covered
---------------

* A clear in the first cycle after a core reset is taken and answered, and
  counting restarts from 0, but the reset has already cleared the count and
  no drop can come before a period is measured, so a lost clear there would
  not be seen.
* No run clears the count with ``test_mode`` high, where ``cfg_clk`` runs
  at the rate of ``clk`` and the clear is taken on every second edge only.

8. Release 1.2 clock gates
==========================

Release 1.2 gates the clocks of registers that seldom load and holds the
resampler's multiplier operands (*barinas-pxi resampling pixel integrator
specification*, section 15). The locked benches are unchanged and must
pass as before, cycle for cycle at the ports. Each gated group also has an
assertion in the RTL, in simulation only, that compares it with an ungated
copy built as the logic of release 1.1, and a fault of the sign-off
configuration that breaks its enable.

8.1 Assertions
--------------

The ungated copies load in every cycle and serve only the checks, so
synthesis removes them, and the flip-flop counts of both levels are
unchanged (864 and 2,867 after synthesis). A register that had an enable,
and the broadcast offsets, are compared in every cycle. The broadcast
coefficient word and window fields, and the partition's gated inputs, are
compared whenever their valid is high, which is the only time that they are
used. The resampler's products are compared with those of the ungated word
whenever ``coef_valid`` is high.

A register behind a gate sees its asynchronous reset in simulation only
when the reset falls, because its clock is stopped while the reset is low.
A reset already low when a simulation starts therefore leaves such a
register at its random start value until the first falling reset. The
checks begin with the first reset that falls after a cycle out of reset.
The four-state reset run of the integration checks starts from unknown
values, where the reset's first fall is seen.

8.2 Faults
----------

The faults below are ``[[fault]]`` entries of the two sign-off
configurations, with their patches in ``tests/faults/``. Each holds an
enable low or drops one of its load conditions. In the runs made while the
RTL was written, every fault made its named run fail, and the first failing
line of each was an assertion of its own group.

=================================================================================  ===============================  ============================
Fault group                                                                        Named run                        First failing line
=================================================================================  ===============================  ============================
broadcast coefficient word, window fields and offsets (3)                          workload                         ``pxi_broadcast.sv``
window sequencer cache, queue, stream, stepping, output, offsets, offset edge (7)  workload, bounds, resets         ``pxi_window_sequencer.sv``
tables addresses, captures and response (6)                                        workload, axi                    ``pxi_tables.sv``
tracker period, first and second start counts (3)                                  workload                         ``pxi_tracker.sv``
line control begin, half record, frame counter, ``DROPPED`` (4)                    workload, control, clear_cancel  ``pxi_line_control.sv``
readout sequencer line and pixel (2)                                               workload                         ``pxi_readout_sequencer.sv``
partition coefficient word and window inputs (3)                                   traffic                          ``pxi_channel.sv``
resampler operand (1)                                                              traffic                          ``pxi_resampler.sv``
=================================================================================  ===============================  ============================

With the assertions compiled out, the bench's own word checks still failed
on each partition fault in both partition runs and in the top's workload
run. The release 1.1 fault "saturation kept over a clear" now fails first on
the ``DROPPED`` assertion rather than on the read of section 7.3.

The ``control`` run writes an offset during a line but does not catch an
extra load of the window sequencer's offset copy at a window end, which
only the ``resets`` run catches.

8.3 Mutants and coverage
------------------------

The mutants keep the bars and draw settings of release 1.0. In the runs
made while the RTL was written, the top's bench caught 30 of 30 mutants
over all modules and 19 of 20 in control logic with the default draw, and
the partition's bench 26 of 30 and 15 of 20, its count before the change,
with the same survivors as before. No mutant that holds a new enable high
was drawn in either level. Such a mutant only costs power, since the gated
register then loads in every cycle as in release 1.1, and it would survive
the locked runs by design. Coverage was 99.86% of lines and 98.25% of
branches at the top, and 100% and 97.6% in the partition.

9. Port edges
=============

The locked benches compare whole lines and register reads with the model,
but several outcomes at the ports depend on a single edge that they do not
aim at. A directed bench of the project's own, ``tb/own/pxi_interface_tb.sv``,
tests these edges on the RTL of ``pxi_top``. It was written from the
statements of the specification and the interface document, not from the
RTL, and ``scripts/interface_check.py`` builds and runs it. Each run starts
from its own reset and prints one result line for its statement. A run
fails on a miss, a missing result or end line, a line that the script
cannot read, an exit status other than 0 or a time-out.

9.1 Runs
--------

The runs and what each checks are below. The first seven run on Icarus in
CI (``make check-interface``). The three period runs take 16.8 million
cycles each and ``long_period`` 0.9 million, so they run on Verilator in
the own checks of ``make signoff`` (``make check-interface-long``).

============  =============================================================  ==================================
Run           Checks                                                         Document, section
============  =============================================================  ==================================
clock         ``s_axi_aclk`` high 5 ns of 20, first rise on the fourth       specification, 2.1
              ``clk`` edge after ``rst_n`` rises, no rise in a core reset
config_reset  slave outputs held through two ``clk`` edges after             specification, 2.2; interface, 4.3
              ``s_axi_aresetn`` falls and low after the third, ready low
              through the hold, a transfer in the first cycle after it
order         a write and a read pending while idle, and a write behind a    interface, 4.1 and 4.2
              read already taken, on a register, a window entry and a
              coefficient word
tables        every entry of the three tables read back in full, and every   interface, 3
              pattern of byte strobes on three entries of each
copies        writes aimed at W = C - 2 to C + 1 around each copy edge C of  specification, 8.2 and 8.4
              ``PIXEL_COUNT``, ``WINDOW_COUNT``, the offsets,
              ``PHASE_DELAY`` and the inversion bit, and ``FRAME_LENGTH``
              against writes far before and far after
half_free     a start swept by one cycle across the end of the readout of    specification, 7.4 and 8.3
              the line that holds its half
drops         lines started faster than they are read out, with              specification, 8.3
              ``pix_ready`` always high
period_valid  a period of 2^24 - 2 cycles, then one of 1,000                 specification, 3.1
period_limit  a period of 2^24 - 1 cycles, then one of 1,000                 specification, 3.1
period_over   a period of 2^24 + 4,098 cycles, then one of 1,000             specification, 3.1
long_period   start edges of both lines after a period of 600,001 cycles     specification, 3.2
============  =============================================================  ==================================

Windows of two samples with a reciprocal of 4,096 and a single tap of
16,384 make each pixel word the pair's sum less twice the offset. Channels
0 and 1 carry the number of the edge at which their pair was captured, so
each delivered line shows its start edge and direction.

9.2 Results
-----------

Every run passed on the RTL of commit 61d6ae6 (run 44). The figures are
below.

============  ===================================================================
Run           Result
============  ===================================================================
clock         first rise 4 edges after ``rst_n`` rose in 5 restarts, 335 rises 2
              edges apart and 5 ns high, 2 of 4 core resets with a rise on
              their asserting edge
config_reset  6 falls, outputs held through 2 edges and low after the third,
              first ready 11 edges after the release
order         15 cases, the write first unless the read was taken earlier
tables        2,176 words and 48 strobe writes, 0 wrong
copies        26 cases, new value at W = C - 1 and old at W = C for every copy
half_free     start taken for L - T = 16 to 18, dropped for L - T = 19 to 21
drops         period of 3,000 cycles, 12 starts, 6 lines whole, ``DROPPED`` 6
period_valid  reads 0x1FFFFFC with the period-valid bit set
period_limit  reads 0x1FFFFFE with the bit clear
period_over   reads 0x1FFFFFE with the bit clear
long_period   reads 0x124F82 with the bit set, lines start at E + 10 and
              300,000 edges later
============  ===================================================================

Each check was seen to fail on a copy of the RTL with one change that
moves a documented edge. The copies were made under ``build/`` and are not
kept.

======================================================  =============================================
Change                                                  Runs that failed
======================================================  =============================================
configuration reset asserted without the hold register  config_reset
hold of 3 ``cfg_clk`` cycles                            config_reset
read taken before a write in the idle state             order
window table bits 15 to 7 not stored                    tables, order
half record loaded at T instead of T - 1                copies, drops, half_free (RTL assertion only)
offset copy at T + 1                                    copies, half_free, drops
inversion read at E + 10 instead of copied at E + 2     copies
half-free decision one edge late                        half_free
drops for want of a free half not counted               half_free, drops
divider reset to 1                                      clock
period valid only below 2^24 - 2 cycles                 period_valid
bit 18 of the half period held at 0                     long_period
======================================================  =============================================

9.3 Not covered
---------------

* The half-free boundary is checked with one line shape only (4 windows,
  1,024 output pixels, phase delay 6) and with ``pix_ready`` always high.
* The copy-edge writes aim at the first line of a period. The second line
  of each period is checked with the new value only.
* Nothing runs with ``test_mode`` high.
* The RTL's own assertions on gated captures compare unknown values as a
  failure, so reading a table row of which some words were never written
  stops an Icarus run of the RTL. The bench writes every coefficient row
  and the window rows around those that it uses before it reads them. No
  port-level fault was seen.
* The bench needs Icarus 13. The older Icarus 12 in ``/usr/bin`` does not
  build it.
