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

![placed top level](runs/top-place.png)

The picture is the placed top level of run `top-place` (see runs/).

**Status: not signed off.** Every level is placed; nothing is routed yet, and
no full `signoff run` has been made. The open items are in `signoff/pending`.

## Targets and results

Figures are from the runs named in the last column (records in `runs/`), at
commit `bb00450` unless stated. Slack is at placement, before any clock tree,
so it is no sign-off figure.

| target (specification) | measured | run |
|---|---|---|
| 937.5 MHz at SS, 0.63 V, 100 C | placed, func mode: lane pair 0.0 ps, check 0.0 ps, top -16.5 ps WNS; not routed | `lp-place-3`, `check-groute`, `top-place` |
| uncertainty 32 ps setup, 8 ps hold | in every SDC; hold not timed yet | `flow/sdc` |
| input delay: issue 430 ps, load return 480 ps | constrained as specified; met at placement | `top-place` |
| output delay: store 480 ps, release 535 ps, faults 480 ps | constrained as specified; met at placement | `top-place` |
| AHB-Lite 2.0 ns each way | constrained as specified; met at placement | `top-place` |
| SLVT at most 35% of cells | lane pair 0.1%, check 1.6%, top 0.5% | placement reports |
| one three-operand instruction per 8 cycles | 8.00 cycles per instruction (bench `case=workload`) | `signoff --only bench` |
| starting utilization: lane pair 54% | 54% at the floorplan, 55.5% placed | `lp-place-3` |
| starting utilization: check 46% (52% after the drop) | 35% placed: **open** (width set by the wire cut, see `signoff/pending`) | `check-groute` |
| channels at most 12 um | 9.99 um | `scripts/check_floorplan.py` |
| static IR drop within 3% per rail | not run yet | |
| layers: partitions M1 to M6, top M1 to M7 | set in the flow and checked by `scripts/check_floorplan.py`; no routing yet | |
| DR-12: check partition routable in both revisions | global route with no overflow in both (M3 57.7% base, 65.1% shuffle) | `check-groute`, `check-groute-shuffle` |
| DR-13: top south strip routable | global route with no overflow | `top-place` |
| size (estimate): lane pair 23,000, check 18,000, top 9,000 own | synthesized: 39,084, 12,674 and 22,040 cells | `flow/synth` |
| shuffle revision: same outlines, macros and pins | same ports at every level (`scripts/compare_ports.sh`); layout comparison not yet run | `check-groute-shuffle` |

Sign-off (`signoff run --only lock,design,bench,coverage,mutants`) passes at
every level: coverage 100% of lines and 99.7% of branches, mutants 27 of 30 and
17 of 20 at the top. Everything after placement is still open.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`bomarea_exu`, `exu_lanepair`, `exu_check` and their units) |
| `tb/`, `tests/` | top-level testbench, SRAM simulation model, test cases, unit benches |
| `model/` | Python reference model and the generator of the test cases |
| `flow/` | constraints (`flow/sdc`), synthesis, and the OpenROAD flow per level |
| `scripts/` | pin order, floorplan rules check, bench and LANES = 1 runs, revision copies |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and the locked limits |
| `eco/shuffle/` | the shuffle revision (final RTL drop) as patches to the base |
| `doc/` | specification (`plan.rst`, `interface.rst`), floorplan, design review, verification |
| `runs/` | table of runs and records of the runs that decided something |

## Tools

The project needs the installed sign-off command `signoff` (1.6d), which is the
project's sign-off: only SIGNOFF PASS is signed off. It also uses Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, KLayout and Python 3 with pytest,
and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. The global-route
stage draws its congestion map under `xvfb-run` (Debian package `xvfb`).

## Commands

| command | what it does |
|---|---|
| `make ci` | the CI checks (the test command): sign-off lock, design, bench and mutants of every level, early sign-off of every level, the lane pair's flow through global placement, the floorplan rules and the Python tests |
| `scripts/run_bench.sh [RUN ...]` | builds the top-level bench with Verilator and runs it |
| `scripts/run_lanes1.sh` | the bench at one lane per partition (DR-09) |
| `make LEVEL=exu_lanepair place` | synthesis to placement of one level (`exu_lanepair`, `exu_check`, `bomarea_exu`) |
| `make all` | every level through placement, with the partitions' views |
| `scripts/make_revision.sh shuffle DIR` | a copy of the repository with the shuffle revision applied |
| `signoff run signoff/bomarea_exu.toml` | the sign-off of a level |

`build/` is a link to a folder outside the checkout, made by hand
(`ln -s /var/cache/NAME build`); without it the build goes into a plain folder.
