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

![Top level, routed, with the four partitions and the three tables on the north edge](doc/images/pxi_top.png)

## Status

Both levels are signed off. The channel partition passed its whole sign-off
run (`signoff run signoff/pxi_channel.toml`: SIGNOFF PASS, run 07), and so
did the top (`signoff run signoff/pxi_top.toml`: SIGNOFF PASS, run 21),
after the ECO stage of its flow repaired it on its extracted parasitics
(run 20). The project's own checks pass on the same databases. Nothing is
pending; the remaining weaknesses are listed below.

The targets of the requirements are compared with the measured results
below. Partition figures come from its whole sign-off run (run 07, repeated
on commit e5ee80c). Top figures come from the top's whole sign-off run
(run 21, `signoff run signoff/pxi_top.toml --record`, flow of commit
cd866bb on the RTL of e5ee80c) and from the project's own checks on the
same database. Bench figures come from that run and from `make ci`.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| setup, slow corner, 10 ns | slack >= 0 | +0.318 ns | +0.106 ns | signoff slack |
| hold, slow and fast corners | slack >= 0 | +0.047 ns | +0.140 ns (slow), +0.039 ns (fast) | signoff slack |
| scan shift mode, 40 ns | slack >= 0 | met | setup +4.669 ns, hold +0.039 ns | signoff slack |
| flat timing, both levels | slack >= 0 | | setup +0.113 ns, hold +0.001 ns, boundary hold +0.048 ns | `make check-flat` |
| line readout, workload | at most 4,200 cycles | | 4,121 cycles | bench `line_cycles` |
| line-buffer read latency | at most 4 cycles | 4 cycles (98,304 reads) | | `scripts/read_latency.sh` |
| output against the model | bit for bit | 5 of 5 runs | 10 of 10 runs, 20 of 20 gate-level | signoff bench, gatesim |
| partition utilization | 52% | 51.8% | | signoff placement |
| partition outline | about 1.4:1 | 720.00 x 1,001.70 um (1.39:1) | | `scripts/check_outline.py` |
| top outline | about 2.5:1 | | 3,988.32 x 1,595.16 um (2.50:1) | `scripts/check_outline.py` |
| plain channels | at most 60 um | | 60.00 um | `scripts/check_outline.py` |
| static IR drop | 3% a rail, 1.5% each level | 0.055% | 0.081%, sum of both levels 0.129% | signoff ir, `scripts/ir_total.py` |
| TopMetal2 spacing | 5 um beside wide lines | | 6.000 um closest | `make top-grid-check` |
| withdrawn 1,024 x 16 macro | absent | absent | absent | `scripts/check_withdrawn_macro.py` |
| DRC, LVS | clean | clean, clean | clean (862 rules, main and extra), clean | signoff drc, lvs |
| antenna | clean | clean | clean | signoff antenna |
| slew and capacitance | Liberty limits | clean | clean | signoff electrical |
| mutants | 26 of 30, 14 of 20 | 26, 15 | 30, 18 | signoff mutants |
| coverage, lines and branches | 90% | 100%, 100% | 99.8%, 97.8% | signoff coverage |
| scan chains | 2 a partition, 4 at the top | 2 x 432 flops | 718, 718, 718, 717 flops | `scripts/scan_shift.py` |
| four-state reset run | no unknown control output | | pass on RTL and final netlist | `scripts/reset_xcheck.py` |
| cells, synthesis (placed) | planned 17,000 and 11,000 | 11,586 (13,517) | 8,375 (15,520) | signoff size, placement |

The planned cell counts are corrected in the specification (section 11):
`TAPS` is at its maximum of 4, and no logic is added to reach a size.

### Not checked and weaknesses

- The density rules were not run by sign-off (`note: density was not
  checked`), since the flow adds no metal fill.
- Flat timing has 1 ps of hold at the fast corner inside `u_channel1`, from
  a line-buffer read-row register to its SRAM address, where the partition
  alone has 47 ps. The cause was not analysed.
- A stricter copy of the kit's antenna deck, which counts each layer's
  metal only until a diffusion joins the net, run by hand on the final top
  GDS, marks three top-level nets at ratios of 200.2, 200.9 and 210.8
  against 200. OpenROAD's antenna check, which sign-off uses, passes them.
- Two control mutants survive the top's bench: the retry of a table access
  through the wait state, and a window capture enable stuck at 1. Their
  reasons are in `doc/verification.rst`, section 6.
- `make signoff` was not run in one piece from a clean checkout. A clean
  clone rebuilt both levels through the top's ECO stage to the same
  netlists and DEFs (run 22); the sign-off runs, `make handoff` and the
  own checks were run on the working build.

RTL freeze: the RTL of both levels is frozen from commit e5ee80c. Later RTL
changes need a reason from a report, a review or a failing test. The first
full pass called for one change: the top's gate-level check failed from
random starts on the partition's read-latency assertion, which fired before
the first reset, so the line buffer's checks now wait for it (the netlist is
unchanged). The top's timing misses were closed by the ECO stage on
extracted parasitics (run 20), without an RTL change.

## Documents

| Document | Content |
|---|---|
| doc/plan.rst | specification: arithmetic, pipelines, clocks, resets, floorplan, budgets |
| doc/interface.rst | ports, registers and the outcome of requests that meet |
| doc/verification.rst | testbench, runs, coverage, mutants |
| doc/design_review.rst | faults found in the plan, their fixes and covering tests |
| doc/rebank.rst | the line buffer's move from 1,024 x 16 to 512 x 16 macros |
| runs/ | run table (runs.csv) and a record of each run that decided something |

## Tools

The project needs the installed sign-off command `signoff` (its verdict is
the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
its built-in slang reader), Verilator, Icarus Verilog, KLayout with its
Python module, Python 3.11, GNU make and the IHP SG13G2 PDK (`$PDK_ROOT`).
Nothing of the PDK is kept in the repository; the flow makes a run-time copy
of the platform under `build/` without the withdrawn macro.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: benches, coverage and mutants of both levels, the partition through placement with its checks, early sign-off of both levels, read latency, withdrawn macro |
| `make channel-final` | partition from RTL to GDS |
| `make channel-abstract` | partition LEF and Liberty (slow, typical, fast) |
| `make top-final` | top from RTL to GDS, with the partition's abstract, ending with the ECO stage on extracted parasitics (`flow/pxi_top/eco.tcl`) |
| `make own-checks` | scan shift, four-state reset run, flat timing, outlines, IR sum |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF and SDC of both levels into `build/handoff/` |
| `make signoff` | every level from RTL to GDS, `signoff` on each level, and the project's own checks |
| `signoff run signoff/NAME.toml` | sign-off of one level |

`build/` holds every output; it may be a link to a cache folder.
