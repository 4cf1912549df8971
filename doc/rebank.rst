=========================
Line-buffer rebank record
=========================

1. Change
=========

The architecture placed each channel's line buffer on one 1,024 x 16 SRAM
per half, RM_IHPSG13_1P_1024x16_c2_bm_bist. The current SRAM release of the
PDK withdraws that shape and keeps the other listed shapes. Each channel's
32-kbit buffer therefore moves onto four RM_IHPSG13_1P_512x16_c2_bm_bist
macros, 16 in the whole block.

The shapes before and after the change are compared below.

==========================  ============================  ============================
Item                        Before                        After
==========================  ============================  ============================
macro                       RM_IHPSG13_1P_1024x16         RM_IHPSG13_1P_512x16
macros a channel            2                             4
words a half                1,024 in one macro            512 in each of two banks
bank select                 none                          address bit 9, registered
read latency                4 cycles                      4 cycles
macro area a channel        2 x 79,674 um2 = 159,347 um2   4 x 45,309 um2 = 181,237 um2
==========================  ============================  ============================

2. Addressing
=============

Banks 0 and 1 form half 0 and banks 2 and 3 form half 1. Word a of half h
is in bank 2h + a[9] at row a[8:0]. The bank select is decoded from
``rd_half`` and ``rd_index[9]`` in the same stage that registers the SRAM
address, so the macro sees its enable and address from one register and no
stage is added. Each bank has its own read capture register placed beside
its data pins, and the bank select is registered beside them, so the
four-way multiplexer sits between the capture registers and the tap
register. The read keeps the four stages of the specification, section 6.2.

Writes follow the same rule with ``win_half`` and the window index, and a
bank is never read and written in one cycle because the two halves serve
the window sequencer and the readout sequencer apart.

3. Keeping the withdrawn macro out
==================================

The flow never reads the PDK's platform folder directly. Its first step
makes a run-time copy of the platform under ``build/`` and deletes every view
of RM_IHPSG13_1P_1024x16_c2_bm_bist from it (LEF, Liberty at each corner,
GDS and Verilog), so no stage can link the shape. A project check reads
every netlist, DEF, database and GDS of both levels and fails if the name
occurs in any of them, or if a file that it was given is missing.

4. Timing of the new read
=========================

The slow-corner clock-to-data of the 512 x 16 macro is about 6.4 ns, so the
capture register beside each bank has about 2.8 ns after on-chip variation,
uncertainty and setup. The bank multiplexer then has a whole cycle to the tap
register. Address and enable reach the macro from a register one stage
earlier, with room left for hold buffers, because the macro's address hold
time is about 0.85 ns at the slow corner.

5. Figures of the release run
=============================

The worst slack at each SRAM pin group of the line buffer is given below
for release 1.0 (run 33, commit cfd56fa), in ns, in functional mode, with
extracted parasitics and 5% on-chip variation. ``scripts/sram_read_slack.tcl``
read them from the database, parasitics and constraints of the partition's
sign-off in that run, one corner at a time. Paths from ``A_DOUT`` end at the
capture registers, and the others end at the macro's pins.

===========================  =========  =========  =========  =========
Path                         Setup,     Hold,      Setup,     Hold,
                             slow       slow       fast       fast
===========================  =========  =========  =========  =========
``A_DOUT`` to capture        +2.151     +5.686     +6.926     +2.047
address (``A_ADDR``)         +7.728     +0.384     +8.890     +0.080
memory enable (``A_MEN``)    +7.238     +0.518     +8.672     +0.140
read enable (``A_REN``)      +7.623     +0.437     +8.811     +0.119
write enable (``A_WEN``)     +7.677     +0.823     +8.849     +0.285
write data (``A_DIN``)       +7.344     +0.261     +8.774     +0.051
===========================  =========  =========  =========  =========

The read path has 2.2 ns of setup margin at the slow corner, against the
2.8 ns that section 4 gives before routing. At the fast corner the hold
margins at the macro's inputs are 0.05 to 0.29 ns. The flow repairs hold to
0.1 ns on its estimated wires, and the extracted wires take part of that.

In the same run, ``scripts/read_latency.sh`` measured a read latency of
4 cycles (limit 4) on the top's bench under the sustained workload, and the
withdrawn-macro check read 62 views of both levels and found the macro's
name in none of them. Counted by type in the folders that it read, they
are 5 netlists, 3 DEFs, 50 databases and 4 GDS files.
