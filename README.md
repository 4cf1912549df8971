# barinas-pxi

barinas-pxi is the digital core of a four-channel photodetector digitizer for
resonant-scan confocal microscopes, on IHP SG13G2 at 100 MHz. Each channel
integrates two 12-bit converter samples per clock over windows that follow the
sinusoidal mirror motion, scales each window by a reciprocal weight, stores the
line in a ping-pong line buffer on four 512 x 16 SRAMs and resamples it onto a
uniform pixel grid. The top tracks the scan phase, holds the window, map and
coefficient tables, and merges the four channels onto one 16-bit pixel port.
The channel partition `pxi_channel` is hardened once and placed four times in
the top `pxi_top`.

![Top level of release 1.2, routed (run 40, equal to release run 41): the four partitions and the three table SRAMs, supply grid left out](doc/images/pxi_top.png)

## Status

Release 1.2, the low-power revision, is commit cbb75dc. Its release run
(run 41 in `runs/`) was `make release` on a fresh clone with an empty
`build/`, and gave SIGNOFF PASS at both levels with `--release`, nothing
pending, and every own check passed. The kit's extra DRC rules, which a
release of this size leaves out, ran in a sign-off run of their own on
the top's layout, which the release rebuilt unchanged, and found no
marker (862 rules). Release 1.2 does the work of release 1.1 cycle for
cycle at the ports, with clock trees of small buffers at both levels,
clock gates on the top's broadcast stages and seldom-loaded registers,
gated partition inputs and held resampler operands (`doc/plan.rst`,
section 15, and the power change record `doc/power_1_2.rst`). Sign-off's
workload power of the block fell from 55.90 mW (release 1.1) to 24.42 mW,
against the goal of 47.5 mW.

A directed bench of the project's own tests the documented edges at the
ports of the RTL (`make check-interface` in CI, `make check-interface-long`
in the own checks); every run passed at commit 61d6ae6 (run 44,
`doc/verification.rst`, section 9). The bench is not part of release 1.2's
release run.

The power of both releases by level is below, in sign-off's measure and
in the acquisition measure of the power change record (both final
netlists on the workload after table loading, run 36 and run 41).

| Level | Release 1.1, sign-off | Release 1.1, acquisition | Release 1.2, sign-off | Release 1.2, acquisition |
|---|---|---|---|---|
| block | 55.90 mW | 49.06 mW | 24.42 mW | 27.08 mW |
| top's own cells | 23.08 mW | 23.77 mW | 8.56 mW | 9.84 mW |
| top clock network, flip-flops, gates, SRAMs | 13.62, 8.71, 0.64, 0.10 mW | 13.30, 9.14, 1.04, 0.30 mW | 4.19, 3.63, 0.63, 0.10 mW | 4.35, 4.51, 0.67, 0.30 mW |
| one partition | 8.21 mW | 6.07 to 6.61 mW | 3.97 mW | 4.05 to 4.55 mW |
| partition clock network, flip-flops, gates, SRAMs | 2.29, 2.37, 3.35, 0.19 mW | 2.51, 2.12, 1.67, 0.30 mW (`u_channel0`) | 0.97, 1.62, 1.18, 0.19 mW | 1.10, 1.84, 1.30, 0.30 mW (`u_channel0`) |

Release 1.1 is commit 55f8e82 and release 1.0 is commit cfd56fa. Release
1.1 makes the dropped-line count `DROPPED` clearable by a register write
while acquisition runs, and it was made as an ECO on the routed top of
release 1.0 (`doc/change_1_1.rst`). Its release run (run 35) was `make
release` on a fresh clone with an empty `build/`, and gave SIGNOFF PASS
for the partition, the release 1.0 top and the changed top
(`signoff/pxi_top_eco.toml` at that commit), with every own check passed.
From commit 7ccdd29 on, the change is part of the sources: `rtl/` and
`tb/` contain it, `design.json` lists its two bench runs with their cases
in `eco/cases/`, and the seven faults of the clear are in
`signoff/pxi_top.toml` with their patches in `tests/faults/`. The ECO
scripts and their configuration are retired, and `make signoff` and `make
release` build both levels from the RTL.

Each release builds from its own commit: check it out on a clean clone,
make `build/` empty, and run `make release`. Beside the current locked
limits and testbench, sign-off of those commits fails `lock` on the files
that the lock gained after them, and on nothing else known. Release 1.0
misses the twelve case files under `eco/cases/` and keeps release 1.0's
`tb/pxi_top_tb.sv`. Release 1.1 keeps release 1.0's `tb/pxi_top_tb.sv`,
since its bench change is the patch `eco/tb.patch` (`signoff lock` on
clean clones of both commits).

A release contains the RTL and testbenches of both levels, their
constraints by mode, the flow scripts, the sign-off configurations, the
documents in `doc/` and the run records. `make handoff` writes the GDS,
LEF, Liberty (slow, typical, fast), netlist, SPEF and SDC of the partition
and of the top, with a manifest that names the run and its commit
(`doc/integration.rst`, section 8). The views are built, not committed.

The targets of the requirements are compared below for release 1.1 (run
35) and release 1.2 (run 41).

| Target | Limit | Partition 1.1, run 35 | Partition 1.2, run 41 | Top 1.1, run 35 | Top 1.2, run 41 | Source |
|---|---|---|---|---|---|---|
| setup, slow, typical, fast corners, 10 ns | slack >= 0 | +0.215, +1.614, +2.404 ns | +0.179, +1.596, +2.398 ns | +0.226, +1.564, +2.119 ns | +0.007, +1.777, +2.289 ns | signoff slack |
| hold, slow, typical and fast corners | slack >= 0 | +0.225, +0.111, +0.040 ns | +0.213, +0.106, +0.045 ns | +0.162, +0.101, +0.048 ns | +0.062, +0.078, +0.060 ns | signoff slack |
| scan shift mode, 40 ns, slow corner | slack >= 0 | setup +22.22 ns, hold +0.040 ns | setup +22.31 ns, hold +0.045 ns | setup +4.514 ns, hold +0.048 ns | setup +3.848 ns, hold +0.062 ns | signoff slack |
| slew, load capacitance, fanout | Liberty limits | clean | clean | clean | clean | signoff electrical |
| flat timing, both levels | slack >= 0 | | | setup +0.096 ns, hold +0.048 ns | setup +0.009 ns, hold +0.056 ns | `make check-flat` |
| clock at each partition's `clk` | at most 0.57 ns slow, 0.25 ns fast | | | 0.182 ns, 0.131 ns | 0.166 ns, 0.083 ns | `make check-flat` |
| clock slew at register pins | 150 ps, typical | 76 ps | 86 ps | 98 ps | 78 ps | signoff clocks |
| port registers' clock skew | 0.5 ns | 0.117 ns | 0.317 ns | 0.39 ns | 0.211 ns | signoff clocks |
| line readout, workload | at most 4,200 cycles | | | 4,121 cycles | 4,121 cycles | bench `line_cycles` |
| line-buffer read latency | at most 4 cycles | | | 4 cycles | 4 cycles | `scripts/read_latency.sh` |
| output against the model | bit for bit | 2 of 2 runs, 4 of 4 gate-level | 2 of 2 runs, 4 of 4 gate-level | 12 of 12 runs, 24 of 24 gate-level | 12 of 12 runs, 24 of 24 gate-level | signoff bench, gatesim |
| faults | each caught | | 4 of 4 | 7 of 7 | 32 of 32 | signoff faults |
| workload power, typical | 47.5 mW at the top | 8.21 mW | 3.97 mW | 55.90 mW | 24.42 mW | signoff power, goal |
| partition utilization | 52% at the first outline | 52.0% | 50.8% | | | signoff placement |
| partition outline | about 1.4:1, at most 722,000 um2 | 720.00 x 1,001.70 um | 720.00 x 1,001.70 um | | | signoff goals |
| top outline | about 2.5:1, at most 6,370,000 um2 | | | 3,988.32 x 1,595.16 um | 3,988.32 x 1,595.16 um | signoff goals |
| plain channels | at most 60 um | | | 60.00 um | 60.00 um | `scripts/check_outline.py` |
| static IR drop | 3% a rail, 1.5% each level | VDD 0.064%, VSS 0.052% | VDD 0.032%, VSS 0.024% | sum 0.131% and 0.152% | VDD 0.033%, VSS 0.051%, sum 0.065% and 0.075% | signoff ir, `scripts/ir_total.py` |
| TopMetal2 spacing | 5 um beside wide lines | | | 6.000 um closest | 6.000 um closest | `scripts/check_tm2_spacing.py` |
| withdrawn 1,024 x 16 macro | absent | absent | absent | absent (70 views) | absent (62 views) | `scripts/check_withdrawn_macro.py` |
| DRC, LVS | clean | clean (590 rules), clean | clean (590, and 862 on run 40's equal layout), clean | clean (590, and 862 on run 34's equal layout), clean | clean (590, and 862 on run 40's equal layout), clean | signoff drc, lvs |
| antenna, sign-off and across partition pins | clean | clean | clean | clean, no marker | clean, no marker | signoff antenna, `make check-antenna` |
| mutants, all and control | 26 of 30, 14 of 20 | 26, 15 | 26, 15 | 30, 18 | 30, 19 | signoff mutants |
| coverage, lines and branches | 90% | 100%, 97.2% | 100%, 97.6% | 99.8%, 97.8% | 99.9%, 98.4% | signoff coverage |
| scan chains | 2 a partition, 4 at the top | 2 x 432 flops | 2 x 432 flops | 718, 718, 718, 717 flops | 718, 718, 718, 717 flops | `scripts/scan_shift.py` |
| documented port edges | each as specified | | | | 11 of 11 runs on the RTL (run 44) | `make check-interface`, `check-interface-long` |
| four-state reset run | no unknown control output | | | pass | pass on RTL and final netlist | `scripts/reset_xcheck.py` |
| cells at synthesis (placed) | corrected to 11,586 (13,599) and 8,375 (15,605) | 11,586 (13,723) | 11,813 (13,524) | 8,502 (15,049) | 7,624 (14,547) | signoff size, placement |

The planned cell counts are corrected in the specification (section 11)
to those of run 26: `TAPS` is at its maximum of 4, and no logic is added
to reach a size. Synthesis counts leave out the buffers that ABC inserts.
The partition's utilization fell to 50.8% with its outline kept, because
its clock tree is built of smaller cells (specification, section 15.5).

### Not checked and weaknesses

- The density rules were not run by sign-off (`note: density was not
  checked`), since the flow adds no metal fill. Fill and its density rules
  are left to the chip (`doc/integration.rst`, section 6).
- Two control mutants of the top survived release 1.0's and 1.1's bench:
  the retry of a table access through the wait state, and a window capture
  enable stuck at 1 (`doc/verification.rst`, section 6). Release 1.2's
  draw left one survivor, again in the retry of a table access
  (`rtl/top/pxi_tables.sv`, line 146, run 41). A mutant that
  holds a new clock gate's enable high only costs power and would survive
  the locked runs by design; none was drawn (section 8).
- The acquisition window ends at the end of the workload run rather than
  at a line start, and the measure counts no glitch power
  (`doc/power_1_2.rst`, section 6).
- The ECO's rounds on routed wires repair hold to 0.12 ns, because its own
  view gave 0.00 ns on a path between two gated broadcast stages where
  sign-off read -0.075 ns at the slow corner (run 40). The cause was found
  in run 43: the antenna rounds come after the ECO's last timing view and
  route every net that gets a diode again, a clock trunk net among them,
  which moved the release's launch clocks by 0.107 ns and took its hold
  from +0.119 to +0.062 ns and its setup from +0.116 to +0.007 ns
  (sign-off). Nothing is timed or repaired after the antenna rounds; the
  margins absorbed the change in this release.
- The converter capture groups are clocked through delay cells that the
  ECO puts ahead of their branch buffers, to bring them to the mean
  arrival of `clk` (run 40). The tree builder itself balances them against
  the partitions' clock pins, not against the partitions' registers.
- The flow's view with two corners loaded gives a generated clock the slow
  corner's latency up to its gate at the fast corner too, so the flow
  repairs hold on configuration-clock paths that sign-off passes (run 37).
  The margins were kept.
- OpenROAD's antenna checker, which sign-off runs, credits a pin's
  diffusion area on every layer, although the LEF gives the layer from
  which it counts. A diode behind a jumper inside the partition therefore
  passes there, and only `make check-antenna` finds such a net (runs/29).
  That check counts drawn diodes only, so it does not credit a net's own
  driver either.
- The top's own input pins carry no diode. Their LEF gives the gate area
  behind each pin, and the chip's router must protect them.
- Flat timing logs port paths as notes and leaves them to sign-off, whose
  reference register differs.
- The ECO's repair rounds on the routed wires stop once nothing is left to
  repair, because a third round stopped twice on a global route that the
  resizer could not read (`RSZ-0074`, runs 32 and 40). Reproduced and
  traced (run 42), the failing net and its cells were unchanged and the
  router's guides reached every pin, but the resizer read empty global
  routes for every net that it examined in that round, and failed on the
  first one with a load in its driver's own g-cell. Why it read no routes
  was not found. The release's ECO ended after its second round, and on
  the error the ECO makes the global routes anew and repairs again.
- OpenROAD's extraction changes the stored wires of the database (it
  drops the router's patches, and the detailed router then reads some
  stored paths as diagonal, DRT-1010), so the top's ECO routes every
  signal net again after its first repair.
- A clear of `DROPPED` in the first cycle after a core reset is taken, but
  the reset has already cleared the count, so a lost clear there would not
  be seen. No run clears the count with `test_mode` high.
- The low-power revision and its review were not checked by anyone who had
  no part in them, apart from the two readings of the plan recorded in
  `doc/design_review.rst`, section 2.
- The port-edge bench checks the half-free edge with one line shape and
  with `pix_ready` always high, and the copy edges on the first line of a
  period (`doc/verification.rst`, section 9.3). The RTL's own assertions
  on gated captures stop an Icarus run that reads a table row of which
  some words were never written, because they compare unknown values.
- The top bench's test for a missing case parameter (`$isunknown`) cannot
  fire under Verilator, which turns `'x` into random bits, so a missing
  case folder is caught only by the bench's setup watchdog after 200,000
  cycles.

RTL freeze: the RTL of both levels is frozen from commit e5ee80c. Later RTL
changes need a reason from a report or a failing test. The first full
pass called for one change. The top's gate-level check failed from random
starts on the partition's read-latency assertion, which fired before the
first reset, so the line buffer's checks now wait for it (the netlist is
unchanged). The closure work since (runs 20 to 33) changed constraints,
flow and checks only. Release 1.1 kept the frozen RTL and changed a copy
of it by `eco/rtl.patch`, the change asked for, which main now contains.
Release 1.2 changes the RTL of both levels for power (specification,
section 15), after the review of `doc/design_review.rst`, section 2.

## Documents

The documents and records are listed below.

| Document | Content |
|---|---|
| doc/plan.rst | specification: arithmetic, pipelines, clocks, resets, floorplan, budgets |
| doc/interface.rst | ports, registers and the outcome of requests that meet |
| doc/verification.rst | testbench, runs, coverage, mutants, port-edge checks |
| doc/design_review.rst | faults found in the plan, in the release 1.1 change and in the low-power revision, their fixes and covering tests |
| doc/change_1_1.rst | release 1.1 change record: request, gates, cells and nets of the ECO, timing before and after |
| doc/power_1_2.rst | release 1.2 power change record: budget, changes, savings in both measures |
| doc/rebank.rst | the line buffer's move from 1,024 x 16 to 512 x 16 macros |
| doc/integration.rst | outline, pins, clocks, resets, scan, power and views for the chip |
| runs/ | run table (runs.csv) and a record of each run that decided something |

## Tools

The project needs the installed sign-off command `signoff` (its verdict is
the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
its built-in slang reader), Verilator, Icarus Verilog, KLayout with its
Python module, Python 3.11, GNU make and the IHP SG13G2 PDK (`$PDK_ROOT`).
Nothing of the PDK is kept in the repository. The flow makes a run-time copy
of the platform under `build/` without the withdrawn macro.

## Use

The main make targets are listed below.

| Command | Does |
|---|---|
| `make ci` | the test command: benches, coverage and mutants of both levels, the partition through placement with its checks, early sign-off of both levels, read latency, withdrawn macro, documented port edges |
| `make channel-final` | partition from RTL to GDS |
| `make channel-abstract` | partition LEF and Liberty (slow, typical, fast) |
| `make top-final` | top from RTL to GDS, with the partition's abstract, ending with the ECO stage on extracted parasitics (`flow/pxi_top/eco.tcl`) |
| `make own-checks` | scan shift, four-state reset run, flat timing with the clock at each partition, outlines, IR sum, antenna rules on the merged top layout with drawn diodes only (`make check-antenna`), documented port edges (`make check-interface`, and `make check-interface-long` on Verilator, about 4 minutes) |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF and SDC of both levels into `build/handoff/`, with a manifest of sizes and checksums |
| `make signoff` | every level from RTL to GDS, `signoff run --record` on each level, and the project's own checks; several hours, most of it the extra DRC rules of the top |
| `make release` | `make signoff` with `signoff run --release` on each level, which holds the figures to `runs/signoff.csv` and leaves out the extra DRC rules above 10,000 cells, and a hand-off manifest that names the run and its commit |
| `make top-picture` | the layout pictures of both levels in `doc/images/` |
| `scripts/power/acquisition.py`, `breakdown.py` | acquisition power of both final netlists, and power by class, unit and cell kind (commands in `runs/36_power_release_1_1.rst`) |
| `signoff run signoff/NAME.toml` | sign-off of one level |

`build/` holds every output, and it may be a link to a cache folder.
