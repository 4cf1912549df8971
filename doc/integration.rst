=============================
barinas-pxi integration notes
=============================

1. Outline and pins
===================

``pxi_top`` is the digital core of the four-channel digitizer, delivered as
a hard block with its power grid on TopMetal1 and TopMetal2. The four
converters sit along its south edge, and the pad ring and the output
formatter lie outside it. The block contains the shared logic, three table
SRAMs and four placements of the channel partition ``pxi_channel``
(section 7).

1.1 Outline
-----------

The outlines of the layouts are below (run 41).

===============  ===================  ===================  ============
Level            Die (um)             Core (um)            Width:height
===============  ===================  ===================  ============
``pxi_top``      3,988.32 x 1,595.16  3,927.84 x 1,534.68  2.50:1
``pxi_channel``  720.00 x 1,001.70    710.40 x 994.14      1:1.39
===============  ===================  ===================  ============

The top's core starts 30.24 um inside the die edge, which leaves room for
the supply ring. The LEF of the top obstructs Metal1 to TopMetal2 over the
whole outline, and no chip wire may cross the block.

1.2 Pins
--------

Signal pins are 0.20 x 1.00 um on Metal2 on the south and north edges, and
1.00 x 0.20 um on Metal3 on the west and east edges. They are placed by
``flow/pxi_top/floorplan.py``. Their order is below, with the pin centres
taken from the final DEF of run 41.

=====  ======================================================  =====  ==================
Edge   Ports in order                                          Pitch  Position (um)
=====  ======================================================  =====  ==================
south  ``adc0`` to ``adc3``, west to east, each bus as         6.24   x 749.28 to 899.04
       ``valid``, ``sample0[0:11]``, ``sample1[0:11]``
north  ``clk``                                                        x 1,993.92
west   north to south: ``s_axi_aclk`` and the AXI4-Lite        6.30   y 1,092.42 to
       ports by name, ``line_dir``, ``line_sync``, ``rst_n``,         134.82
       ``s_axi_aresetn``, ``scan_en``, ``scan_in[0:11]``,
       ``scan_out[0:11]``, ``test_mode``
east   north to south: ``pix_data[0:15]``, ``pix_eol``,        6.30   y 656.46 to 536.76
       ``pix_ready``, ``pix_sof``, ``pix_valid``
=====  ======================================================  =====  ==================

The south position is that of channel 0, and each further bus lies
780.00 um east of the one before. A gap of 25.20 um is added between the
AXI4-Lite, scanner and reset, and test groups on the west edge. Each
converter bus lies under the sample pins of its partition, with the capture
registers between the two, because the input budget leaves only 3.2 ns to
reach them.

1.3 Port timing
---------------

The port budgets of the block's SDC are below, as the maximum and minimum
external delay in ns in each mode. Budgets on ``clk`` count from the rising
edge of ``clk`` at the registers of the block (section 2), and the AXI4-Lite
budgets in ``func`` count from ``s_axi_aclk`` at its pin.

=========  ====================================  ===  ==============  ========  ================
Interface  Ports                                 Dir  Clock           func      shift
=========  ====================================  ===  ==============  ========  ================
converter  ``adc<c>_sample0``,                   in   ``clk``         6.5, 0    16, 0
           ``adc<c>_sample1``, ``adc<c>_valid``
pixel      ``pix_data``, ``pix_valid``,          out  ``clk``         4.5, 0    16, 0
           ``pix_sof``, ``pix_eol``
pixel      ``pix_ready``                         in   ``clk``         4.5, 0    16, 0
AXI4-Lite  ``s_axi_*`` inputs                    in   ``s_axi_aclk``  8.0, 0    16, 0 on ``clk``
AXI4-Lite  ``s_axi_*`` outputs                   out  ``s_axi_aclk``  8.0, 0    16, 0 on ``clk``
scan       ``scan_in``                           in   ``clk``         4.0, 0    16, 0
scan       ``scan_out``                          out  ``clk``         4.0, 0    16, 0
test       ``scan_en``, ``test_mode``            in   ``clk``         held 0    held 1
scanner    ``line_sync``, ``line_dir``           in   none            10 bound  10 bound
resets     ``rst_n``, ``s_axi_aresetn``          in   none            10 bound  16, 0
=========  ====================================  ===  ==============  ========  ================

A bound is a ``set_max_delay`` of 10 ns from the pin to the first stage of
its synchronizer, without clock latency. In ``shift`` the reset
synchronizers are bypassed, and the resets are timed to the flops. A minimum
of 0 means that an input may change as early as the reference edge, and that
an output changes no earlier than that edge. Inputs are timed behind a
``sg13g2_buf_4`` and outputs with 10 fF of load, and a long chip wire needs
a buffer near the pin. Sign-off adds 0.3 ns of setup and 0.05 ns of hold
uncertainty and 5% derates.

2. Clocks
=========

``clk`` is the only clock input. ``cfg_clk`` is the output of a clock gate
on ``clk`` whose enable toggles each cycle, and both clocks share one root
and are timed together. The gate output is forwarded on ``s_axi_aclk``. The
clocks are listed below.

==============  ======================================  ========  ======================
Clock           Source                                  ``func``  ``shift``
==============  ======================================  ========  ======================
``clk``         port, north edge, centre                10 ns     40 ns (25 MHz)
``cfg_clk``     clock gate on ``clk``, every second     20 ns     not created, the gate
                pulse of ``clk``                                  is held open
``s_axi_aclk``  ``cfg_clk`` on a west-edge output       20 ns     ``clk``, no data timed
                                                                  against it
==============  ======================================  ========  ======================

``cfg_clk`` and ``s_axi_aclk`` are high during the high phase of ``clk`` in
every second cycle, which is 5 ns of 20 at a 50% duty cycle of ``clk``, and
they rise on the ``clk`` edges that the core reset sets. Their high time
follows the duty cycle of the chip's ``clk``. The SDC generates ``cfg_clk``
from ``clk`` with edges 1, 2 and 5. Falling-edge logic and pulse widths at
the AXI4-Lite master must be timed against this waveform, not against a
10 ns high phase.

The AXI4-Lite master must be clocked from ``s_axi_aclk`` and from no other
50 MHz clock. The phase of the divider is set by the core reset of the
block, and the AXI4-Lite budgets count from this pin. Only a master on this
clock therefore sees the 8 ns of 20 that sign-off timed. The port buffer of
``s_axi_aclk`` hangs on the ``cfg_clk`` leaf nearest to it (run 14), and the
forwarded clock leaves with the latency of the AXI4-Lite registers. Hold at
the master is for the chip to check, because the outputs of the block may
change as soon as the ``s_axi_aclk`` edge has left its pin.

The ``clk`` budgets count from the clock at the registers of the block, not
at the ``clk`` pin. The chip must therefore take the mean arrival below
as the insertion delay of the block and balance its tree, to clock the
converters and the pixel receiver together with those registers. Any
difference counts against the budgets of section 1.3. The figures are from
the sign-off report of run 41, counted from the ``clk`` port behind the
``sg13g2_buf_4`` that the SDC places there. The spread is the largest
distance of a port register from the mean, which sign-off holds to 0.5 ns,
and the clock-pin slew is held to 150 ps at the typical corner.

=========================================  ========  ========  ========
Figure                                     slow      typical   fast
=========================================  ========  ========  ========
``clk`` mean arrival, ``func``             4.258 ns  2.597 ns  1.677 ns
``clk`` mean arrival, ``shift``            4.215 ns  2.570 ns  1.658 ns
``cfg_clk`` mean arrival                   3.691 ns  2.246 ns  1.433 ns
``clk`` port registers, spread, ``func``   0.211 ns  0.180 ns  0.169 ns
clock-pin slew, worst                                78 ps
=========================================  ========  ========  ========

The chip should drive ``clk`` at least as strongly as a ``sg13g2_buf_4``.
The transition that results at the ``clk`` pin, the delay from ``clk`` to
the ``s_axi_aclk`` pin and the transition at ``s_axi_aclk`` are not measured
here.

3. Resets
=========

Both resets are active low and asynchronous at the pins. In ``func`` each
passes a two-flop synchronizer on the free-running ``clk``, so it is
asserted and released on a ``clk`` edge. The core reset then drives the
asynchronous resets of its domain, and the configuration reset reaches its
domain through the hold register, on the third ``clk`` edge after
``s_axi_aresetn`` falls. ``clk`` must therefore run while a reset is
asserted. In test mode both synchronizers are bypassed and the pins reach
the flops directly (section 4). The minimum lengths and the effect of each
reset alone are given in the specification, section 2.2, and are summarized
below.

=================  ============================  ===============================================
Reset              Minimum length                Effect alone
=================  ============================  ===============================================
``rst_n``          4 cycles of ``clk``           Clears the core domain, the partitions and the
                                                 divider, and holds ``s_axi_aclk`` low. An
                                                 AXI4-Lite transfer waits and completes after
                                                 it. The line in progress is lost without
                                                 ``pix_eol``. Registers and tables are kept.
``s_axi_aresetn``  2 cycles of ``s_axi_aclk``    Sets the registers to their reset values, which
                                                 clears the enable, and discards a transfer in
                                                 progress without a response. A table write or
                                                 ``DROPPED`` clear already passed to the core
                                                 may or may not have been done. The core
                                                 finishes the line in progress and its readout.
both               4 cycles of ``clk``           Both domains, as above.
=================  ============================  ===============================================

The resets may be released in either order or together, because the block
orders the release itself. The core reset ends two ``clk`` edges after
``rst_n`` rises, and ``cfg_clk`` has its first rising edge on the second
``clk`` edge after that. The configuration reset is held for 4 ``cfg_clk``
cycles after its synchronized release, and this hold counts only while
``cfg_clk`` runs (``rtl/top/pxi_clock_reset.sv``). Released together, the
core domain leaves reset first and the configuration domain 4 ``cfg_clk``
cycles after ``cfg_clk`` restarts. A transfer that the master starts before
then waits with the slave's ready outputs low, and completes normally (the
interface and registers document, section 4.3).

4. Scan
=======

All flops are on scan chains, and each clock gate takes ``test_mode`` on
its test enable. The twelve chains run from ``scan_in`` to ``scan_out`` on
the west edge. Their lengths below were traced on the final netlists by
``scripts/scan_shift.py`` in run 41.

===============================  ===================  ========================
Bits                             Chains in            Flops a chain
===============================  ===================  ========================
``2c`` and ``2c+1``, c = 0 to 3  ``u_channel<c>``     432
8 to 11                          top                  718, 718, 718, 717
===============================  ===================  ========================

Shifting needs ``test_mode`` and ``scan_en`` high, both resets held high and
``clk`` at 40 ns. The same script shifted the final netlists in this way for
1,454 cycles, with the inputs changed and the outputs sampled at the falling
edge of ``clk``, and each chain returned its pattern after as many cycles as
it has flops (run 41). The longest chain loads in 718 cycles, 28.7 us. Scan
ports have 40% of the period, 16 ns, on each side.

Of the test modes, only the shift is signed off. A capture cycle
(``test_mode`` high, ``scan_en`` low) is not timed, and neither is the
change of ``scan_en`` between shift and capture. Both are left to the test
flow of the chip.

5. Power
========

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V nominal. Its supply
pins are the 10 um TopMetal2 lines of the top's grid, which run east and
west over the whole width. They are listed below from the LEF of run 41, by
the lower edge of each line.

=======  ======  ====================================================================
Net      Lines   Position (y, um)
=======  ======  ====================================================================
``VDD``  17      15 straps at 95.64 + 100.8k (k = 0 to 14), ring lines at 0.74 and
                 1,584.42
``VSS``  17      15 straps at 45.24 + 100.8k (k = 0 to 14), inner ring lines at 16.74
                 and 1,568.42
=======  ======  ====================================================================

The straps of both nets and the ``VDD`` ring lines reach from x 0.74 to
3,987.58 um, and the ``VSS`` ring lines from 16.74 to 3,971.58 um. The chip
must join its grid to these lines on TopMetal2 at the west and east edges.
Inside, they feed vertical TopMetal1 straps (4.0 um at a 75.6 um pitch) and
the supply pins of the partitions. TopMetal2 carries power only, and run 41
has no signal wire on it.

The kit's rule TM2.bR asks for 5 um between TopMetal2 lines where one is
wider than 5 um and they run side by side for more than 50 um. The closest
such pair in the block is 6.000 um apart (``make top-grid-check``, run 41).
The ring lines on the south and north edges lie 0.74 um inside the die. A
wide chip line that runs along those edges must therefore stay at least
4.26 um outside the block.

Sign-off takes the static IR drop with an ideal supply on the pins of each
level, the partition's TopMetal1 lines and the top's TopMetal2 lines, under
the power of its workload run. The drops of the two levels add, and the
specification shares its 3% per rail as 1.5% for each level. The figures
are below, from run 41, with their sum from ``make check-ir`` on the same
run, in percent of 1.2 V.

=====  =================  ================  ================  =================
Rail   Partition          Top               Sum               Left of 3%
=====  =================  ================  ================  =================
VDD    0.032% (0.38 mV)   0.033% (0.40 mV)  0.065% (0.78 mV)  2.935% (35.2 mV)
VSS    0.024% (0.29 mV)   0.051% (0.62 mV)  0.075% (0.90 mV)  2.925% (35.1 mV)
=====  =================  ================  ================  =================

The ideal supply covers each pin line over its whole length. The drop
along the 3,987 um TopMetal2 lines from the points where the chip feeds them
is therefore not in these figures. It belongs to the chip's analysis
together with the chip's grid, and the last column is what both may take if
the chip holds the block to 3% per rail. The workload power of run 41 is
24.4 mW at the typical corner, about 20 mA at 1.2 V. It is an estimate,
because its activity comes from a simulation without cell delays, which
leaves out glitch power, and each partition counts with the 3.97 mW of the
partition bench (run 41).

6. Left to the chip
===================

Sign-off did not cover the items below at either level (run 41). The chip
must do or check them.

==================  ============================================================
Item                Reason
==================  ============================================================
metal fill          The flow adds no metal fill, and sign-off did not run the
                    kit's density rules (Activ, GatPoly, Metal1 to TopMetal2)
                    at either level (``note: density was not checked``, run
                    41). Fill over the block goes into its GDS, since
                    the LEF obstructs the whole outline.
extra DRC rules     Sign-off leaves the kit's extra DRC rules out of a
                    release of over 10,000 cells (``note: the kit's extra
                    rules were not run: this is a release of over 10,000
                    cells``, run 41), and ran 590 rules at each level with
                    no marker. The 862 rules with the extra ones found no
                    marker on the partition's layout (run 40) or on the
                    top's layout of run 40, both equal to the release's.
antenna, margin     The flow gives a diode to every gate pin above 80% of
                    its antenna limit and fails if a net ends above 90%.
                    Its report gives 155.0 (partition) and 159.9 (top) at
                    worst against 200 (run 41).
antenna, pins       The LEF of the block gives each signal pin its partial
                    metal area inside, the gate area behind it and the
                    diffusion area of its drivers and diodes (section 8).
                    Inputs carry no diode at the top level, so the chip's
                    router must protect the gates behind them. The kit's
                    antenna deck counts a driver that joins a net only
                    through a higher metal, and the block was checked with
                    a copy that counts drawn diodes only (section 7).
IR drop             The block's figures assume an ideal supply on its
                    TopMetal2 lines (section 5).
clock balance       The ``clk`` budgets count from the block's registers
                    (section 2).
AXI4-Lite hold      The outputs of the block may change as soon as the
                    ``s_axi_aclk`` edge has left its pin (section 2).
scan capture        Only the shift is timed (section 4).
SRAM interiors      The kit's SRAMs were black boxes in DRC and LVS at both
                    levels. The partition was a black box in the top's run
                    (run 41) and passed its own DRC and LVS in the same run.
==================  ============================================================

7. Channel partition
====================

``pxi_channel`` is hardened once and placed four times in R0, west to east
in channel order, with 60 um plain channels between placements. Its
lower-left corners are at x 464.16, 1,244.16, 2,024.16 and 2,804.16 um, all
at y 90.72 um (run 41).

Its 169 signal pins lie on the north edge (144) and the south edge (25).
They are 0.30 x 1.00 um and alternate between Metal2 and Metal4 at a
0.96 um pitch. From west to east the north edge holds ``cfg_offset``, the
window control (``win_``), the clock, reset and scan pins, the read request
(``rd_``), the coefficient word (``coef_``) and the output (``out_``). The
south edge holds ``smp_valid``, ``smp_sample0`` and ``smp_sample1`` above
the converter pins. ``clk`` is on Metal4 at x 332.49 to 332.79 um on the
north edge. The supply pins are 14 vertical TopMetal1 lines a net, 2.20 um
wide at a 50.4 um pitch. The partition routes signals on Metal2 to Metal5,
and its LEF obstructs Metal1 to TopMetal1, which leaves TopMetal2 to the
top's grid.

Each of the 150 input pins has an antenna diode (``sg13g2_antennanp``) on
its net inside the partition, fixed in the first rows under the pin before
detailed placement, and the clock port's after the clock tree. A wire that
the top brings to the pin is then protected from the layer at which the net
reaches the diode inside, which the LEF gives as the layer of its
``ANTENNADIFFAREA``. The merged top layout was checked with the kit's
antenna deck changed to count drawn diodes only (``make check-antenna``, run
41, no marker), because the kit's deck counts a driver that joins a net only
through a higher metal. On the layout of run 26, before the diodes moved
inside, that check found one partition input at a cumulative ratio of 253
against 200 (run 29).

The partition ports other than the clock, the reset and the test pins are
registered inside. The ports are timed with 6 ns outside and 4 ns inside,
from the mean clock arrival at the partition's registers, which is
2.086 ns slow, 1.269 ns typical and 0.813 ns fast behind the
``sg13g2_buf_1`` at ``clk`` (run 41). Scan ports have 40% of the period.

The clock reaches each placement from the top's tree, not from a cell at
the pin. The partition's SDC drives ``clk`` with a ``sg13g2_buf_1``, which
gives 0.58 ns (slow) and 0.26 ns (fast) of transition at the two cells
behind the pin, and its sign-off names that driver. Every placement must
deliver no more than 0.57 ns (slow) and 0.25 ns (fast) there, and ``make
check-flat`` fails one that delivers more. The table gives what the top
delivers at those cells, and the rising arrival there from the top's
``clk`` port, measured by flat timing on the final databases of run 41.

=============  ==========  ==============  ==========  ==============
Partition      Slow (ns)   Slow arrival    Fast (ns)   Fast arrival
=============  ==========  ==============  ==========  ==============
u_channel0     0.121       2.113 to 2.353  0.060       0.841 to 0.943
u_channel1     0.116       2.439 to 2.714  0.058       0.947 to 1.060
u_channel2     0.164       1.776 to 1.980  0.083       0.708 to 0.796
u_channel3     0.166       1.917 to 2.137  0.070       0.763 to 0.858
all four       0.166       1.776 to 2.714  0.083       0.708 to 1.060
limit          0.57                        0.25
=============  ==========  ==============  ==========  ==============

The arrivals differ between placements because the top's tree balances
the partitions' clock pins against its own registers, not against each
other. A placement elsewhere must keep its arrival within the window of
the row for all four, or the paths into and out of the partitions must be
timed again by flat timing.

8. Hand-off views
=================

``make handoff`` (``scripts/handoff.sh``) collects eight files for each
level into ``build/handoff/pxi_channel`` and ``build/handoff/pxi_top``, and
writes ``build/handoff/MANIFEST.txt`` with the size and SHA-256 checksum of
each file and the commit and run that made it. It fails on a missing or
empty view. The files are listed below.

====================  =============================================================
File                  Content
====================  =============================================================
``LEVEL.gds``         layout, the top's with the partition and SRAM layouts merged
``LEVEL.lef``         abstract with signal pins, supply pins, obstructions and each
                      signal pin's antenna areas
``LEVEL_slow.lib``    timing view in ``func`` at 1.08 V and 125 C
``LEVEL_typ.lib``     timing view in ``func`` at 1.20 V and 25 C
``LEVEL_fast.lib``    timing view in ``func`` at 1.32 V and -40 C
``LEVEL.v``           netlist of the final database, antenna diodes included
``LEVEL.spef``        one set of nominal extracted wires from the flow
``LEVEL.sdc``         the constraints of section 1.3, by mode
====================  =============================================================

The views of release 1.2 come from ``make release`` on a fresh clone of
commit cbb75dc (run 41). The manifest names the run in its first lines::

   # Generated by make handoff (scripts/handoff.sh); do not edit
   # commit cbb75dc, run make release at commit cbb75dc, written 2026-12-27T05:44:40Z

Each view of release 1.2 is new at both levels (section 10). Release
1.1's views came from ``make release`` on a fresh clone of commit 55f8e82
(run 35), the top's from the changed top of section 9, and release 1.0's
from a fresh clone of commit cfd56fa (run 33). Each of those runs gave
SIGNOFF PASS at every level and passed every own check.

The earlier views of run 26 (commit 7a02431) are superseded, because their
layout carries the antenna fault found in run 29.

The SDC takes its mode from ``SIGNOFF_MODE`` (``func`` or ``shift``) in the
environment and holds the test pins by case analysis. It sources ``sdc.tcl``
of the sign-off installation for ``at_mean_arrival``, which sets the
reference register of each ``clk`` budget.

The netlists are written from the final databases with the antenna
diodes, which the flow's own ``6_final.v`` leaves out. The SPEF files name
the diodes' pins, and without them OpenSTA drops part of those nets'
wires, which gave 1 ps of false hold in run 23.

The figures that rest on a model and not on the full layout are below.

=============================  ===========================================================
Figure                         Model
=============================  ===========================================================
top timing, run 41             The partitions enter as their abstract Liberty views.
                               Paths inside a partition are timed by its own sign-off
                               and by flat timing (run 41).
top Liberty views              Scan bits 0 to 7 and the paths through the partitions rest
                               on the partitions' abstract views.
power, run 41                  Each partition counts with the power of its own run, and
                               the activity has no cell delays (section 5).
IR drop, run 41                An ideal supply on the pin lines of each level (section 5).
=============================  ===========================================================

No figure rests on a typical-only SRAM model. The kit gives Liberty at the
slow, typical and fast corners for the three SRAM shapes in use (512 x 16,
1,024 x 32 and 64 x 64). For the 64 x 64 coefficient SRAM, sign-off's
liberty step builds its three files from the stock platform's copy, whose
``max_capacitance`` is the string ``"6.4e-14"``, and gives 0.064 pF, the
value of the PDK's copy that the flow reads.

9. Release 1.1
==============

Release 1.1 differs from release 1.0 in one register. ``DROPPED`` (0x0020)
is cleared by any write with a byte strobe set, while acquisition runs, and
a drop that meets the clear is counted after it (*barinas-pxi interface and
registers*, sections 3 and 4.2). Software that cleared the count by the
core reset can now write 0x0020 instead, and a read after the write
response gives the count from the clear on.

The change was made as an ECO on the routed top of release 1.0
(*barinas-pxi release 1.1 change record*). The outline, the pins and their
order, the port budgets, the clock tree and the scan chains are those of
release 1.0, so sections 1 to 4 and 7 still hold. At release 1.1 ``make
handoff`` wrote the top's views from the changed layout and the
partition's from its unchanged layout, whose LEF, netlist, SDC and Liberty
views keep the checksums of release 1.0. The views come from the release
run of release 1.1 (run 35 of runs/). On later commits the RTL contains
the change, and ``make handoff`` writes the views of the top built from
it.

10. Release 1.2
===============

Release 1.2 does the work of release 1.1 cycle for cycle at the ports, at
less than half its power. The outline, the pins and their order, the port
budgets, the resets and the scan chains are those of release 1.1. Both
levels were built again from their RTL, with clock gates on the top's
broadcast stages and on registers that seldom load, gated partition
inputs, and clock trees of ``sg13g2_buf_2`` and ``sg13g2_buf_4``
(specification, section 15, and *barinas-pxi release 1.2 power change
record*). The clock figures of sections 2 and 7 changed with the trees,
and those sections give release 1.2's figures. The figures that the chip
reads are compared below with release 1.1 (run 33 and run 35) and
release 1.2 (run 41).

=========================================  ====================  ====================
Figure                                     Release 1.1           Release 1.2
=========================================  ====================  ====================
workload power, typical                    55.9 mW               24.4 mW
``clk`` mean arrival, slow, typ, fast      3.726, 2.383,         4.258, 2.597,
                                           1.659 ns              1.677 ns
``cfg_clk`` mean arrival, slow             3.385 ns              3.691 ns
partition ``clk`` arrival, slow            2.039 to 2.436 ns     1.776 to 2.714 ns
partition ``clk`` arrival, fast            0.909 to 1.139 ns     0.708 to 1.060 ns
IR drop of both levels, VDD and VSS        0.131%, 0.152%        0.065%, 0.075%
=========================================  ====================  ====================

The block's insertion delay at the slow corner is 0.53 ns longer than in
release 1.1, so a chip tree balanced to release 1.1 must be balanced
again for the ``clk`` budgets of section 1.3. The converter capture
registers are clocked through delay cells ahead of their branch buffers,
which bring them to the mean arrival of ``clk`` at the block's other
registers. The LEFs of both levels keep release 1.1's pins and
obstructions and give new antenna areas. Every view of both levels is new.
