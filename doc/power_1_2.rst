==============================================
barinas-pxi release 1.2 power change record
==============================================

Release 1.2 does the work of release 1.1 cycle for cycle at the ports with
less power. The goal is sign-off's workload power at the top, at most
47.5 mW against release 1.1's 55.90 mW, measured as release 1.1 was. Each
change is also judged by the power during acquisition, measured on both
levels' final netlists (*barinas-pxi resampling pixel integrator
specification*, section 15.1), because sign-off counts each partition at
the figure of its own bench, which drives random words on inputs whose
valid is low.

1. Release 1.1
==============

The power of release 1.1 in both measures is below (run 36 of runs/). All
figures are at the typical corner (1.20 V, 25 C).

===============================  ============  =============
Figure                           Sign-off      Acquisition
===============================  ============  =============
top, whole block                 55.90 mW      49.06 mW
top's own cells                  23.08 mW      23.77 mW
one partition                    8.21 mW       6.07 to 6.61 mW
four partitions                  32.82 mW      25.29 mW
===============================  ============  =============

The power by class follows. The top's column holds its own cells, and the
partition's one partition.

=================  ====================  ====================
Class              Top, sign-off / acq.  Partition, s.o. / acq.
=================  ====================  ====================
internal           17.93 / 18.30         5.22 / 4.66
switching          5.14 / 5.47           2.98 / 1.94
leakage            0.01 / 0.01           0.00 / 0.00
clock network      13.62 / 13.30         2.29 / 2.51
flip-flops         8.71 / 9.14           2.37 / 2.12
combinational      0.64 / 1.04           3.35 / 1.67
SRAM macros        0.10 / 0.30           0.19 / 0.30
=================  ====================  ====================

The power by unit is below. Flow-added cells are counted with the unit of
the nearest named cell on their nets, and the clock tree apart.

==========================  ============  =============
Unit                        Sign-off      Acquisition
==========================  ============  =============
top clock tree              13.54 mW      13.56 mW
window sequencer            1.73 mW       1.84 mW
output merge                1.21 mW       1.48 mW
tables                      1.03 mW       1.25 mW
broadcast, six stages       3.00 mW       2.90 mW
readout sequencer           0.47 mW       0.53 mW
tracker                     0.44 mW       0.45 mW
line control                0.38 mW       0.43 mW
AXI4-Lite slave             0.28 mW       0.25 mW
capture, four groups        0.88 mW       0.88 mW
partition clock tree        2.26 mW       2.53 mW
partition resampler         3.25 mW       1.83 mW
partition input registers   1.24 mW       0.68 mW
partition line buffer       0.61 mW       0.72 mW
partition integrator        0.42 mW       0.33 mW
partition sample delay      0.32 mW       0.32 mW
partition normalizer        0.12 mW       0.21 mW
==========================  ============  =============

The partition's acquisition figures are those of ``u_channel0``.

2. Budget
=========

The causes and the planned changes are below, with the saving expected
in each measure (sign-off, with four partitions / acquisition). The
partition's savings count four times.

==================================  ===========================================  ========  ===============
Unit                                Cause                                        Change    Expected, mW
==================================  ===========================================  ========  ===============
top clock tree                      945 ``sg13g2_buf_16`` cells, each 17 fF to   L1        -8 / -8
                                    its driver
partition clock tree                296 ``sg13g2_buf_16`` cells                  L1        -5 / -5
broadcast stages                    738 flip-flops load every cycle, the word    L2        -2 / -2
                                    changes once a pixel
window sequencer, tables,           about 1,000 enabled flip-flops on the free   L3        -2 / -2
tracker, line control, readout      clock, most of them idle
partition resampler                 multipliers follow the taps in every cycle,  L4        -6 / -2
                                    and in ``traffic`` a random word
partition input registers           the coefficient word and window fields load  L5        -2 / -0.5
                                    every cycle
SRAM macros                         accesses are those that the data flow needs  none      0 / 0
hold delay cells                    0.24 mW at the top, 0.13 mW a partition;     none      0 / 0
                                    the flow's two-corner view adds some
==================================  ===========================================  ========  ===============

The expected savings add up to about 25 mW in sign-off's measure and
about 19 mW in acquisition, with overlaps between L1 and the gates and
between L4 and L5, against the 8.4 mW needed.

3. Changes and their savings
============================

Every change of the budget went into one candidate, run 40 of runs/
(specification, section 15.3). Its power in both measures is below,
beside release 1.1. Both measures were taken on the recorded layout of
the candidate, which the release run rebuilt unchanged (run 41).

===============================  ============  =============  ============  =============
Figure                           1.1 sign-off  1.1 acq.       1.2 sign-off  1.2 acq.
===============================  ============  =============  ============  =============
block                            55.90 mW      49.06 mW       24.42 mW      27.08 mW
top's own cells                  23.08 mW      23.77 mW       8.56 mW       9.84 mW
one partition                    8.21 mW       6.07 to 6.61   3.97 mW       4.05 to 4.55
four partitions                  32.82 mW      25.29 mW       15.86 mW      17.24 mW
===============================  ============  =============  ============  =============

The saving of each change is read from the units that it touches, below.
The clock trees' figures include the leaves that the new gates stop, so
L1 and the gates of L2 and L3 share them. Each change lowered the power
of its units by more than 1% in the acquisition measure and is kept.

======  ==============================  ================  ================
Change  Units                           Sign-off, mW      Acquisition, mW
======  ==============================  ================  ================
L1      top clock tree                  13.54 to 4.02     13.56 to 4.25
L1      partition clock tree, each      2.26 to 0.94      2.53 to 1.06
L2      broadcast stages, all six       3.00 to 0.69      2.90 to 0.96
L3      window sequencer                1.73 to 0.34      1.84 to 0.55
L3      tables                          1.03 to 0.35      1.25 to 0.59
L3      tracker                         0.44 to 0.22      0.45 to 0.24
L3      line control                    0.38 to 0.06      0.43 to 0.06
L3      readout sequencer               0.47 to 0.35      0.53 to 0.41
L4      partition resampler, each       3.25 to 0.89      1.83 to 1.52
L5      partition input registers,      1.24 to 0.77      0.68 to 0.41
        each
======  ==============================  ================  ================

The partition's acquisition figures are those of ``u_channel0``. The
units that no change touched kept their power within the noise of the
placement: the output merge took 1.21 and 1.49 mW and the capture groups
0.84 and 0.84 mW in the two measures, as in release 1.1. In sign-off's
measure the resampler fell by 2.36 mW, most of it from the random
coefficient words of the ``traffic`` run that L4 now stops at the
multipliers, and in acquisition by 0.31 mW. L5 gave 0.47 and 0.27 mW.

The cells that the flow adds changed as below (sign-off's measure, top).
The clock buffers are smaller and more numerous, and the delay buffers
that balance the registers against the partitions' insertion delay stay.

=======================  ==========================  ==========================
Kind                     Release 1.1                 Candidate
=======================  ==========================  ==========================
clock buffers            736 cells, 10.93 mW         814 cells, 2.70 mW
clock delay buffers      103 cells, 1.97 mW          131 cells, 0.91 mW
hold delay cells         2,266 cells, 0.24 mW        3,053 cells, 0.28 mW
=======================  ==========================  ==========================

4. Clock gates
==============

Each new gate's group is below, with n its flip-flops in the RTL and d
the share of the workload's cycles from the end of table loading to the
end of the run in which its enable is high, counted in an RTL run of the
locked ``workload`` run with a counting copy of the gate outside the
repository. Broadcast groups are counted once and stand six times.

=====================  ========================================  ===  ======  ========
Unit                   Group                                     n    d       n(1 - d)
=====================  ========================================  ===  ======  ========
broadcast, each stage  coefficient word                          64   0.109   57.1
broadcast, each stage  window index, reciprocal and half         27   0.109   24.1
broadcast, each stage  offsets, 24 in a pair stage, 12 in a      24   0.0001  24.0
                       channel stage
window sequencer       cache entry, six of them                  23   0.000   23.0
window sequencer       queue entry, four of them                 23   0.027   22.4
window sequencer       stream pointer and count                  20   0.108   17.8
window sequencer       window stepping                           70   0.559   30.9
window sequencer       window index and reciprocal out           26   0.109   23.2
window sequencer       offsets and half out                      49   0.0001  49.0
tables                 access response                           33   0.000   33.0
tables                 window address                            10   0.108   8.9
tables                 window capture                            32   0.108   28.5
tables                 map address                               10   0.109   8.9
tables                 map capture                               32   0.109   28.5
tables                 coefficient capture                       64   0.109   57.1
tracker                period and half period                    48   0.0001  48.0
tracker                first-start count                         16   0.002   16.0
tracker                second-start count                        23   0.331   15.4
line control           line-begin registers                      13   0.0001  13.0
line control           half record, two of them                  22   0.0001  22.0
line control           frame counter                             17   0.0001  17.0
line control           ``DROPPED``                               16   0.000   16.0
readout sequencer      line registers                            23   0.0001  23.0
readout sequencer      pixel index                               11   0.109   9.8
partition              coefficient word inputs                   64   0.139   55.1
partition              window index, reciprocal and half inputs  27   0.164   22.6
=====================  ========================================  ===  ======  ========

The partition's d is taken over the cycles between the first and the
last line start. Left on the free-running clock are the tracker's cycle
counter (d = 1.0), the readout sequencer's tap index and phase (n(1 - d)
of 7.4 and 6.2), the read index and half (6.2), the output merge's credit
pointers (7.1), groups of six flip-flops or fewer, the pixel-port skid
registers, whose enables come from ``pix_ready`` at its pin, and the
AXI4-Lite slave, whose groups take their enables from its input ports or
drive its output ports. The top then has 97 clock gates against 49, and
2,109 of its 2,867 flip-flops lie behind one, against 704.

5. Tried and not kept
=====================

No SRAM read was removed. The accesses of the workload are those that
the data flow needs (run 36), and the SRAMs take 0.10 mW at the top and
0.19 mW in each partition in sign-off's measure, so keeping a
line-buffer tap or a coefficient word instead of reading it again was
dropped, with the stale-word hazards that it would have brought.

The hold margins of the flow were not lowered. The flow's two-corner view
shows hold misses that sign-off does not, on paths of the configuration
clock (run 37), but all the top's delay cells take 0.28 mW in the candidate.

A tree with ``sg13g2_buf_16`` at the root and trunk and ``sg13g2_buf_4``
at the leaves was tried on the placed top of run 39. It took 10.1 mW of
clock power against 5.7 mW for the tree of small buffers alone, with the
same latency within 0.2 ns, so the small tree was kept.

Power recovery by downsizing on paths with slack was not run as a stage
of the flow.

6. Not checked
==============

The acquisition measure counts no glitch power, since its simulation has
no delays, and its window ends at the end of the workload run rather
than at a line start. The method was compared with sign-off's on the
clock tree alone, whose power hardly depends on the data. Power recovery
on paths with slack was not tried (section 5).
