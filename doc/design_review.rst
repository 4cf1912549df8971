=======================
barinas-pxi plan review
=======================

1. Findings
===========

The plan was worked through against the requirements before design work
started, for ordinary operation, for limits, errors and mode changes, and for
the budgets. A second reading of the plan and the requirements followed. The
table below keeps every fault that could be shown with a failing case, the
change made, and the test or run that covers it. Runs named ``+test=...`` are
runs of the top-level testbench (*barinas-pxi top-level verification*,
section 2). Section numbers in the fix column are those of the *barinas-pxi
resampling pixel integrator specification*.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``cfg_clk`` made inside and released from its own reset came up in
       either phase against the AXI4-Lite master's clock, which left 1.7 ns
       where timing analysis counted 11.7 ns.
     - serious
     - The gate output is forwarded on ``s_axi_aclk``, which clocks the
       master, and the AXI4-Lite budgets count from that pin. The divider is
       reset by the core reset alone.
     - sign-off timing of ``s_axi_*`` in ``func`` (run 26 of runs/) and
       ``+test=resets``
   * - R2
     - The first read of a reverse line (address N - 1) reached its bank two
       edges before the last window's write, so pixel 0 of every reverse line
       used a word from two lines earlier.
     - serious
     - The readout starts D = 5 cycles after the last window end (section 6.4).
     - ``+test=bounds``
   * - R3
     - Reverse-line taps were N - 1 - s plus 0 to 3, so every reverse pixel
       was filtered on the wrong side.
     - serious
     - Tap k reads N - 1 - min(s + k, N - 1) on a reverse line (section 5.1).
     - ``+test=bounds``, reference model
   * - R4
     - Clearing the enable in mid-line left the line's end undefined, a map
       table write could meet a sequencer read of the single-port SRAM, and
       registers written while running changed a line already stored.
     - serious
     - Stop at a line end, idle bit, SLVERR for table access unless idle, line
       parameters copied at each line start (sections 8.1, 8.2).
     - ``+test=control``
   * - R5
     - Asynchronously asserted resets changed the other domain's inputs off
       any edge, and a table write could complete while the logic in front of
       the tables was in reset.
     - serious
     - Each reset is asserted and released through a synchronizer, with a
       minimum length, and the core reset stops ``s_axi_aclk`` (section 2.2).
     - ``+test=resets``
   * - R6
     - ``line_sync`` and ``line_dir`` change together at a turning point, so a
       direction read at the sync edge could be the old one.
     - serious
     - The direction is taken 8 cycles after the sync edge, and ``line_dir``
       must be stable for 10 cycles (section 3.2).
     - ``+test=tracker``
   * - R7
     - Utilization counted without the SRAMs read 63.7% for the first
       outline of 730 x 1,020 um, and the planned counts are placed cells.
     - serious
     - Utilization counts cells and SRAMs over the core, and the core is
       sized from the measured placed area, so the die is 720.00 x
       1,001.70 um (section 9).
     - partition runs 01 and 26 of runs/ (51.9% in sign-off)
   * - R8
     - The coefficient word came with the fourth read index and was replaced
       by the next pixel's word before the fourth tap arrived.
     - minor
     - The word leaves 4 cycles after the fourth read index (section 7.2).
     - ``+test=phases``
   * - R9
     - TopMetal1 is vertical in the PDK's technology LEF, so the planned
       east-west broadcast over the table SRAMs had only Metal5.
     - minor
     - Broadcast runs east and west on Metal5 over the SRAMs, TopMetal1 takes
       the drops (section 9).
     - top global route, run 15 of runs/ (no overflow)
   * - R10
     - A line was dropped whenever the previous line was not read out, which
       happens in normal operation after long windows.
     - minor
     - A line is dropped only when neither half is free (section 8.3).
     - ``+test=drops``
   * - S1
     - When both resets were asserted and released together, the
       configuration reset synchronizer, clocked by the stopped ``cfg_clk``,
       never saw the reset, so the register file kept its power-up state.
     - serious
     - The configuration reset is synchronized on the free-running ``clk``
       and held for 4 ``cfg_clk`` cycles after it ends (section 2.2).
     - ``+test=resets``, the four-state reset run and the gate-level runs
       from random starts (run 26 of runs/)
   * - S2
     - When the enable was cleared after the scanner had stopped, no further
       line end came, so the engine never became idle and every table access
       failed.
     - serious
     - The idle bit is set without a line end when no line is in progress
       and nothing is left to send (section 8.1).
     - ``+test=control``
   * - S3
     - A dropped first line of a frame either lost ``pix_sof`` or shifted all
       later frames by a line.
     - serious
     - The frame counter counts every taken start, and ``pix_sof`` goes on
       the first delivered line of a frame (section 8.4).
     - ``+test=drops``
   * - S4
     - After a core reset, or a new enable, the first line used a stale phase
       delay and a period that had not been measured.
     - serious
     - Phase delay and inversion are copied at the sync edge, and no line
       starts before a full period is measured after a core reset (section 3.2).
     - ``+test=resets``, ``+test=tracker``
   * - S5
     - A line start before the previous line's last window had no defined
       outcome with one sequencer and one accumulator.
     - serious
     - The new line is dropped whole and counted, and the running line
       completes (section 8.3).
     - ``+test=windows``

The release 1.1 change (*barinas-pxi resampling pixel integrator
specification*, section 14) was worked through against the interface
specification in the same way. The faults below could be shown. C2 was
found when the bench, written from the specification, first ran on the
patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The register write lasts one ``cfg_clk`` cycle, two edges of
       ``clk``. A clear taken on both edges clears a drop counted on the
       first one, which the request forbids.
     - serious
     - The core takes the clear on the second edge only, which is the next
       ``cfg_clk`` edge, and the drops of that edge count from 0.
     - ``+test=clear_cancel`` and the fault "clear one ``clk`` edge early"
   * - C2
     - The specification gave no edge on which a drop is counted, so a clear
       that meets a drop had no stated outcome. The bench, written from the
       specification, counted a dropped start on T and failed.
     - moderate
     - The interface specification states the count edges, T - 1 for a
       dropped start and E + 2 for a cancelled one (section 3).
     - ``+test=clear``, ``+test=clear_cancel``
   * - C3
     - ``register_write_strobe`` carried strobes 1 and 0 only, so a write
       with strobes 3 or 2 alone could not clear the count.
     - moderate
     - The slave passes all four strobes to the register unit.
     - ``+test=clear`` and the fault "strobes 3 and 2 do not clear"

2. Low-power revision
=====================

The low-power revision (*barinas-pxi resampling pixel integrator
specification*, section 15) was read twice against the requirements by
readers who had only the requirements and the specification, once for the
function of each clock gate and held operand and once for the budgets and
the method of measurement. Each fault below was shown by a failing case,
and section 15 was changed before the RTL was written. B1 to B6 come from
the budget reading and F1 and F2 from the function reading.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A gate driven by a register's counting enable alone misses its other
       load conditions. A frame counter cleared by a new enable, a
       ``DROPPED`` write on an edge with no drop and a period counter
       restarted from saturation then keep their old value.
     - moderate
     - The enable of a gate is the complement of the register's hold
       condition over every assignment (section 15.4).
     - shadow-register assertions in every cycle, and the faults of the
       top's configuration
   * - F2
     - The offset gate of the broadcast rested on a load edge of the
       sequencer's offset copy that the specification did not give. A copy
       at T - 1, or at a dropped start, would change a pair of the line
       before.
     - minor
     - The copy is stated to load on the edge that registers ``win_start``
       of a begun line, never for a dropped start (section 15.4).
     - assertion on the sequencer's offset copy, ``+test=drops``
   * - B1
     - A ``sg13g2_buf_4`` leaf near 0.1 ns at the typical corner reaches the
       0.15 ns limit at the slow corner, and long branch nets and clock
       gates were not covered.
     - serious
     - Every clock buffer whose sinks see more than 0.15 ns at the slow
       corner in the flow is sized up once. Gates drive a tree of their own
       (section 15.5).
     - sign-off's ``clocks`` check on the final layouts
   * - B2
     - No insertion delay, skew or boundary slack was given for the new
       trees, and the trial used release 1.0's partitions.
     - moderate
     - The partition is built first and the top is balanced against its
       new views, and the boundary is judged by flat timing (section 15.5).
     - ``make check-flat`` on the release 1.2 layouts
   * - B3
     - Giving up hold margin while smaller buffers make each leaf's arrival
       follow its wire load more closely leaves paths at the margin that
       fail once extracted.
     - moderate
     - The hold margins are kept, and the cause of the flow's extra hold
       misses is recorded instead (section 15.3).
     - sign-off hold at the fast corner in both modes
   * - B4
     - A window from the end of table loading to the end of the run holds
       24 to 47% readout against 65.5% in steady acquisition, which favours
       gates over the resampler change, and "shows its saving" was not
       defined.
     - moderate
     - The window starts at the first line start after the last table
       write, its readout share is stated (57% in release 1.1), and a
       change is kept only for a fall of more than 1% in the power of the
       units that it touches (section 15.1). The window still ends at the
       end of the run rather than at a line start.
     - the power change record, runs 36 and 40
   * - B5
     - A gate on a counter whose enable is high in nearly every cycle, such
       as the tracker's period counter, saves nothing and costs the gate.
     - minor
     - A group is gated only where n (1 - d) is at least 8, with d from the
       acquisition activity (section 15.4).
     - the enable shares in the power change record
   * - B6
     - With the outline kept, the smaller tree takes the partition's
       utilization from 52.0% to about 50%.
     - minor
     - The outline is kept, and the figure is stated (section 15.5).
     - ``scripts/check_outline.py``, band 50 to 54%

The plan review of the work order for the revision named four serious
findings, P1 to P4 of its section 3 (*barinas-pxi plan review*, low-power
revision). Each is covered as below.

===  ==========================================  ================================================
Id   Finding                                     Covered by
===  ==========================================  ================================================
P1   sign-off's partition figure comes from a    acquisition power of both levels for release 1.1
     run with random invalid inputs and a        and each candidate (power change record)
     workload a third table loading
P2   a release compares its figures with the     the candidate's figures recorded by ``make
     record within 2%                            signoff`` and committed before ``make release``
                                                 (run 41: 14 of 14 and 16 of 16 figures held)
P3   a kept coefficient word or tap can be       no word or tap is kept, since the SRAMs take
     stale                                       0.29 mW in all (section 15.2)
P4   the folded bench has twelve runs and is     the seven ``DROPPED`` faults in the top's
     locked, and the clear faults lived in the   configuration, caught on ``rtl/`` (run of
     retired ECO configuration                   ``--only lock,design,bench,faults``), and the
                                                 revision's survivors listed with reasons
===  ==========================================  ================================================

3. Points judged on the layout
==============================

Fast-corner hold at the partition boundary depends on how the top's clock
tree allows for the partitions' insertion delay. No failing case could be
shown from the plan, and it is judged by the flat timing across the levels.
On the final top of the release 1.2 run (run 41 of runs/), ``make
check-flat`` gives +0.116 ns of hold at the partition boundary at the fast
corner, from the partitions' pixel outputs to the output merge, and
+0.056 ns between registers overall (release 1.0, run 33: +0.063 and
+0.047 ns). The +0.001 ns once read inside the partitions came from
netlists without their antenna diodes (run 23). Each placement receives
its clock with at most 0.083 ns of transition at the fast corner (run 41),
against 0.25 ns allowed by the flat check, because the partition is timed
with the 0.26 ns of its ``sg13g2_buf_1`` driver (*barinas-pxi integration
notes*, section 7). The same check met setup with +1.366 ns at the
boundary at the slow corner, from the core reset synchronizer into
``u_channel2``, and hold at the slow and fast corners that it times.
