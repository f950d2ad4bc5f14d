# Bomarea-EXU

Bomarea-EXU is the lockstep lane execution unit of an automotive safety GPU.
It executes decoded warp instructions of 32 threads on eight FP32 lanes (an
FP32 fused multiply-add and a 32-bit integer ALU each) and runs every
instruction twice. The second pass runs on the held operands, rotated to a lane
in another partition, and a check partition compares all eight lanes before the
register write and the scoreboard release go. A mismatch replays once; a second
mismatch or a parity error raises a fault. The block is built in ASAP7 for
937.5 MHz at SS, 0.63 V, 100 C: four lane-pair partitions with 32 SRAM macros,
a check partition and a top. The design is built with one lane per
partition (`LANES` = 1): each lane pair runs lanes p and p + 4 of every thread
slot in turn, so the unit takes one three-operand instruction per 16 cycles.
`LANES` = 2, the planned variant, stays buildable and is tested in CI.

![routed top](runs/top-base-1231.png)

The picture is the routed base top of the build `clean-1231` at
`781c9a5` (four lane pairs with their SRAM macros, the check partition in
the middle, the top's strips along the south and west edges), drawn by the
flow's image step.

**Status: not signed off.** The last finished layouts of every level are
those of the build `clean-1231`, built at `781c9a5` with the committed
flow and signed off with `--record` (`runs/clean-1231.rst`); release 1.2
hands them over. Every partition of both revisions ends in SIGNOFF PASS.
The base top ends in SIGNOFF OPEN on one item, the IR drop at the lane
pairs' supply pins, which stands in `signoff/pending` as a fault of the
check's current model. The revision's top ends in SIGNOFF FAIL. On that
layout it misses setup at SS by 160.2 ps and the slew limit on three pins
(350.1 ps against 320 ps), and it has the same IR item. Both misses are
listed with their cause.

Since `ef82897` the top's clock taps are balanced again on the global
route (`flow/bomarea_exu/clock.tcl`, `runs/clean-0101.rst`). On the
revision's top the west strip's taps come 73 to 89 ps later on the routes
than on the tree's estimate, which is where `clean-1231`'s revision top
lost its setup. A layout of the revision's top with this flow, made on the
partitions' global-route views in the build `clean-0101`, ended its global
route at -15.3 ps at SS, against -166.7 ps on `clean-1231`; it was not
finished, and neither were the lane pairs of that build. Both check
partitions of `clean-0101` were built and signed off again (SIGNOFF PASS,
their record checks passed against `clean-1231`). Neither top has been
laid out and signed off with this flow, so both tops need a new layout and
sign-off, and the figures below are `clean-1231`'s.

The flow has a swap stage between the last ECO round and the final stage
(`flow/lib/window.py`). It times each mode at each corner in a session of
its own, as sign-off does, and swaps threshold flavours on the paths of
any endpoint under 1.5 ps of setup or hold (`runs/swap-stage.rst`). On
`clean-1231` it made 26 swaps in the revision's lane pair and 29 in the
revision's top, which left the top's setup miss where it was, and none at
the other levels.

| level | base | shuffle revision |
|---|---|---|
| lane pair | SIGNOFF PASS, setup +10.4 ps, hold +2.5 ps | SIGNOFF PASS, +3.9 / +1.6 ps, after 26 threshold swaps of the swap stage, `frozen` passed |
| check partition | SIGNOFF PASS, +11.2 / +17.7 ps | SIGNOFF PASS, +16.2 / +11.6 ps, `frozen` passed |
| top | SIGNOFF OPEN on `ir` alone, +15.4 / +5.9 ps | SIGNOFF FAIL: setup -160.2 ps at SS (568 endpoints), slew 350.1 ps on 3 pins, `ir` open; hold +10.1 ps; `frozen` passed |

The base top's IR item reads 2.00% on VDD against 1.0% where the check
draws each partition's whole current at the middle of its supply pins,
and `scripts/ir_spread.tcl` stands in for it (0.25% at the pins). The
flat timing meets setup and hold on the base, and DR-14 (30 ps between
levels) is still missed (60.4 ps on the worst path). In the revision,
the flat timing fails on the top's setup miss and meets hold, DR-14 is
missed by 56.5 ps, the elaborated four-state reset check fails (its final
netlists pass) and the check partition starts at 62.9% against about 52%. Every
open item stands in `signoff/pending` with its figure and cause.

The hand-off of these layouts (`handoff/MANIFEST.txt`) is release 1.2
(`doc/release-1.2.rst`). The earlier runs and clean rebuilds are recorded
in `runs/rebuild.rst`, `runs/shuffle-layout.rst`,
`runs/shuffle-closure.rst` and `runs/fix-round.rst`.

## Targets and results

Figures are from the runs named in the last column (records in `runs/`).
Sign-off figures come from `signoff run` with `--record` (`runs/signoff.csv`).
`make signoff` runs it without, so that the record check compares a
rebuild with them.

| target (specification) | measured | run |
|---|---|---|
| 937.5 MHz at SS, 0.63 V, 100 C | sign-off, every mode and corner, setup / hold: lane pair +10.4 / +2.5 ps, check partition +11.2 / +17.7 ps, top +15.4 / +5.9 ps (the top on the partitions' timing views); flat timing met in both modes at both corners. Shuffle revision: lane pair +3.9 / +1.6 ps, check partition +16.2 / +11.6 ps, top -160.2 ps at SS (**miss**, listed) / +10.1 ps; flat timing fails on the same setup path | `clean-1231`, `scripts/flat_timing.sh` |
| uncertainty 32 ps setup, 8 ps hold | in every SDC | `flow/sdc` |
| SLVT at most 35% of cells | lane pair 3.0%, check partition 5.1%, top 1.1%, whole design 2.9% of 186,935 cells; shuffle revision 2.7%, 8.7%, 8.2%, whole design 4.0% of 194,036 cells | `scripts/check_layout.py` on `clean-1231` |
| one three-operand instruction per 16 cycles at `LANES` = 1 (8 at `LANES` = 2) | 16.00 cycles per instruction (bench `case=workload`); 8.00 at `LANES` = 2 | sign-off bench, `scripts/run_lanes2.sh` |
| die area at most 76,000 um2 (goal) | 397.82 by 185.22 um, 73,684 um2 | `clean-1231` |
| starting utilization: lane pair 54% | 54.8% at the floorplan | `clean-1231` |
| starting utilization: check 46% (52% after the drop) | base 46.9%; shuffle revision 62.9% at the same outline, a listed miss against 52% | `clean-1231` |
| channels at most 12 um | 9.96 to 10.01 um | `scripts/check_layout.py` |
| static IR drop: 2.0% per partition, 1.0% top | lane pair 0.73%, check partition 0.34% (shuffle revision 0.49% and 0.44%); top 2.00% on VDD and 1.92% on VSS at the lane pairs' supply pins under the check's point current model (shuffle revision 2.02% and 1.94%), 0.25% at the pins and 0.25% at the top's cells with the current spread along the pins (`scripts/ir_spread.tcl` on the base top): **open**, listed as a fault of the check's current model | sign-off `ir` on `clean-1231`, `scripts/ir_spread.tcl` |
| DR-12 and LR-1: check partition routable in both revisions | base routed with no violation (`check-route-5`); shuffle revision routed globally with no overflow from 19.98 to 25.02 um, and routed and signed off at 20.52 um on the frozen floorplan | `check-route-4`, `check-width-*`, `check-shuffle-2` |
| DR-14: levels within 30 ps | base: mean register arrivals within 22.4 ps at SS and 39.5 ps at FF, 60.4 ps on the worst path (top to lane pair, SS): **open**. Shuffle revision: within 18.5 ps at SS and 34.7 ps at FF, 56.5 ps on the worst path (top to lane pair, FF): **open** | `scripts/flat_timing.sh` on `clean-1231` |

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
| `eco/retired/` | threshold swap lists that earlier layouts needed, and the script that proposed them, outside the build and CI: the base top's (as `flow/bomarea_exu/swaps.tcl` at `1587056`), the shuffle lane pair's (as `eco/shuffle/swaps.patch` up to `692127c`'s parent, and `shuffle_swaps_clean-1229.patch` as `eco/shuffle/swaps.patch` at `74f93c2`, the list of `clean-1229`), and `threshold_swaps.tcl` (as `scripts/threshold_swaps.tcl` at `74f93c2`) |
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
| `make ci` | the CI checks (the test command): sign-off lock, design, bench, coverage and mutants of every level, the load-bound bench run, early sign-off of every level, the lane pair's flow through placement, the floorplan rules and the Python tests |
| `make -j3 signoff` | every level of both revisions from synthesis to GDS and views, `signoff run` and the own checks on each (`scripts/signoff_all.sh`), then the hand-off; with `-j3` a level of the shuffle revision starts as soon as the base's level is final |
| `make handoff` | each revision's GDS, netlists, LEF, Liberty and sign-off SPEF per corner, an SDC per mode and corner, pin order and sign-off summaries in `build/handoff`, and the manifest `handoff/MANIFEST.txt`; it builds nothing and stops on a missing file or one changed since its sign-off run (`doc/handoff.rst`) |
| `make shuffle LEVEL=exu_check TARGET=gds` | a level of the shuffle revision, built in its copy (`build/rev/shuffle`) on this build's frozen floorplan |
| `make LEVEL=exu_lanepair gds` | one level to GDS through the stages `synth floorplan pdn gplace place cts groute route eco final`, with the swap stage (`build/LEVEL/swaps.tcl`) before `final` |
| `python3 scripts/scan_shift.py [LEVEL]` | shifts a pattern through every scan chain of the final netlist (Icarus) |
| `bash scripts/reset_xcheck.sh --yosys` | four-state reset simulation of the top; no control output may be unknown (`--netlist`: the same on the final netlists of every level) |
| `bash scripts/flat_timing.sh` | every level's netlist and parasitics timed flat in sta, with the cross-level clock arrival (DR-14) |
| `python3 scripts/check_layout.py` | SLVT share, starting utilization, channel widths, clock slew limit |
| `scripts/run_bench.sh [RUN ...]` | builds the top-level bench with Verilator and runs it |
| `scripts/make_revision.sh shuffle DIR` | a copy of the repository with the shuffle revision applied |
| `bash scripts/run_lanes2.sh` | the sign-off bench runs at `LANES` = 2, the planned variant, with `case=release_meet` as a listed miss (LR-5) |
| `bash scripts/run_shuffle.sh DIR` | the shuffle revision's bench at `LANES` = 1 in a copy, with two stuck-select builds that must fault |
| `python3 scripts/compare_revisions.py BUILD1 BUILD2` | compares two revisions' final layouts (die, outlines, SRAM and partition placements, every pin) |
| `openroad -no_init -exit scripts/ir_spread.tcl` | the top's IR drop with each partition's current spread along its supply pins (stands in for the sign-off check at the top, see `signoff/pending`) |

`build/` is a link to a folder outside the checkout, made by hand
(`ln -s /var/cache/NAME build`); without it the build goes into a plain folder.
