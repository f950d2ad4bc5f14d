# Bomarea-EXU

Bomarea-EXU is the lockstep lane execution unit of an automotive safety GPU.
It executes decoded warp instructions of 32 threads on eight FP32 lanes (an
FP32 fused multiply-add and a 32-bit integer ALU each) and runs every
instruction twice. The second pass runs on the held operands, rotated to a lane
in another partition, and a check partition compares all eight lanes before the
register write and the scoreboard release go. A mismatch replays once; a second
mismatch or a parity error raises a fault. The block is built in ASAP7 for
937.5 MHz at SS, 0.63 V, 100 C: four lane-pair partitions with 32 SRAM macros,
a check partition and a top.

![routed lane pair](runs/lanepair-final.png)

The picture is the routed lane pair of run `lp-route-6`, its eight SRAM
macros along the north edge (see runs/).

**Status: not signed off.** The RTL is frozen (commit `25ec70c`, see
doc/plan.rst). The check partition is signed off: `signoff run
signoff/exu_check.toml` ends in SIGNOFF PASS (`check-route-3`). The lane
pair was rebuilt from its clock tree with a deeper tree (`lp-route-6`, see
runs/clock-depth.rst). Its sign-off run ends in SIGNOFF OPEN: its port
registers now meet the skew limit, and slack (setup -31.4 ps, hold -6.7 ps
at FF), clock-pin slew (64.1 ps at TT on 2 pins) and slew (338 ps on 22
pins) stay open, because its final is the detailed route: the ECO's route
stopped with DRT-1231 and was not finished. The top was rebuilt from
synthesis on the lane pair's earlier views (`top-route-3`). The
netlist-to-RTL comparison and the channel's IR drop are mended there. Its
ECO's route kept 561 shorts, so its final is also the detailed route, and
its sign-off run misses slack (setup -53.3 ps, hold -59.9 ps at FF), slew,
the clock checks and the IR drop at the lane pairs' supply pins (2.65%
against 1.0%). Its verdict is FAIL only because the pending row of the
netlist-to-RTL check, which now passes, was still listed during the run.
The flat timing of all levels and DR-14 are open. Every open item stands
in `signoff/pending` with its figure and cause.

## Targets and results

Figures are from the runs named in the last column (records in `runs/`).
Sign-off figures come from `signoff run` with `--record` (`runs/signoff.csv`).

| target (specification) | measured | run |
|---|---|---|
| 937.5 MHz at SS, 0.63 V, 100 C | check partition: setup +2.4 ps, hold +15.9 ps (sign-off, every mode and corner); lane pair: setup -31.4 ps, outputs -3.9 ps, hold -6.7 ps at FF, without its ECO (sign-off); top: setup -53.3 ps, hold -59.9 ps at FF, without its ECO (sign-off, with the partitions' views); flat: setup -72.1 ps, hold -61.2 ps | `check-route-3`, `lp-route-6`, `top-route-3`, `scripts/flat_timing.sh` |
| uncertainty 32 ps setup, 8 ps hold | in every SDC | `flow/sdc` |
| SLVT at most 35% of cells | lane pair 2.4%, check partition 5.9%, top 0.9%, whole design 2.5% of 233,995 cells | `scripts/check_layout.py` |
| one three-operand instruction per 8 cycles | 8.00 cycles per instruction (bench `case=workload`) | sign-off bench |
| starting utilization: lane pair 54% | 55.4% at the floorplan | `lp-route-6` |
| starting utilization: check 46% (52% after the drop) | 34.7%: **open** (width set by the wire cut, see `signoff/pending`) | `check-route-3` |
| channels at most 12 um | 9.97 to 10.02 um | `scripts/check_layout.py` |
| static IR drop: 2.0% per partition, 1.0% top | check partition 0.29%, lane pair 0.85%; top 2.65% on VSS and 2.30% on VDD at the lane pairs' supply pins, where the check draws each partition's current, and at most 1.03% at the top's own cells: **open** | sign-off `ir` |
| DR-12: check partition routable in both revisions | base routed with no violation; shuffle revision global route with no overflow | `check-route-3`, `check-groute-shuffle` |
| DR-14: top registers at the partitions' mean clock arrival, levels within 30 ps | mean arrival at the slow corner: top 582.4 ps, check 595.6 ps, lane pairs 584.1 to 611.4 ps; skew across a level boundary up to 42.4 ps on average and 125.3 ps at worst: **open** | `scripts/flat_timing.sh` on `top-route-3` |

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`bomarea_exu`, `exu_lanepair`, `exu_check` and their units) |
| `tb/`, `tests/` | top-level testbench, SRAM simulation model, test cases, unit benches, scan and reset benches |
| `model/` | Python reference model and the generator of the test cases |
| `flow/` | constraints (`flow/sdc`), synthesis, and the OpenROAD flow per level |
| `scripts/` | own checks (scan shift, four-state reset, flat timing, layout targets), pin order, bench runs, revision copies |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and the locked limits |
| `eco/shuffle/` | the shuffle revision (final RTL drop) as patches to the base |
| `doc/` | specification (`plan.rst`, `interface.rst`), floorplan, design review, verification |
| `runs/` | table of runs, records of the runs that decided something, sign-off figures |

## Tools

The project needs the installed sign-off command `signoff` (1.6d), which is the
project's sign-off: only SIGNOFF PASS is signed off. It also uses Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and
Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`. The global-route picture of the congestion is drawn under
`xvfb-run` (Debian package `xvfb`).

## Commands

| command | what it does |
|---|---|
| `make ci` | the CI checks (the test command): sign-off lock, design, bench, coverage and mutants of every level, early sign-off of every level, the lane pair's flow through placement, the floorplan rules and the Python tests |
| `make signoff` | every level from synthesis to GDS, the hand-off views, `signoff run` on every level and the own checks (`scripts/signoff_all.sh`) |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF and SDC in `build/handoff` |
| `make LEVEL=exu_lanepair gds` | one level to GDS through the stages `synth floorplan pdn gplace place cts groute route eco final` |
| `python3 scripts/scan_shift.py [LEVEL]` | shifts a pattern through every scan chain of the final netlist (Icarus) |
| `bash scripts/reset_xcheck.sh --yosys` | four-state reset simulation of the top; no control output may be unknown |
| `bash scripts/flat_timing.sh` | every level's netlist and parasitics timed flat in sta, with the cross-level clock arrival (DR-14) |
| `python3 scripts/check_layout.py` | SLVT share, starting utilization, channel widths, clock slew limit |
| `scripts/run_bench.sh [RUN ...]` | builds the top-level bench with Verilator and runs it |
| `scripts/make_revision.sh shuffle DIR` | a copy of the repository with the shuffle revision applied |

`build/` is a link to a folder outside the checkout, made by hand
(`ln -s /var/cache/NAME build`); without it the build goes into a plain folder.
