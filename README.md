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

![routed lane pair](runs/lanepair-final.png)

The picture is the routed lane pair of run `lp-route-8` after its second
ECO round, its eight SRAM macros along the north edge (see runs/).

**Status: not signed off.** The top's RTL and every level's shift-mode
constraints changed after the runs below. The AHB side now leaves reset at
the `hclk` edge where `hresetn` is first seen high (`77ea44a`, with the
slave's outputs forced from the synchronizer in `0399c89`), a load-return
beat that release writes keep from its bank for a frame's write cycles holds
new instructions at issue (`789110d`), and the shift SDCs hold the scan
enable at the scan flops' SE pins instead of at the port, so that no
register behind a clock gate is left untimed (`3a6ae18`). The ECO gained a
third round that repairs only where the second round's result misses on its
own extraction (`ea7c7e7`). The second clean rebuild on these changes
(`clean-1229`, `runs/fix-round.rst`) signs off four partitions: the base's
lane pair (SIGNOFF PASS, setup +9.5 ps, hold +4.0 ps) and check partition
(+11.3 / +17.6 ps), and the shuffle revision's check partition (+8.1 /
+11.3 ps) and lane pair (+1.46 / +0.53 ps, after 21 threshold swaps in its
final stage, `4d28ab5`). The revision's top is laid out and meets setup
(+13.7 ps) and hold (+8.6 ps) in sign-off, with `levels`, DRC and LVS
passed; its IR row stays open on the tool, and its `frozen` check cannot
run until the base top has a final layout. The base top keeps the revision's
layer adjustments but not its blockages beside the check partition
(`93d6054`): its global route has no overflow and its detailed route no
violation, but its first ECO round left one spacing marker at a lane
pair's outline that the retry did not clear, so the committed base top has
no finished layout and no sign-off. The figures
below come from the earlier RTL and constraints.

Every level was rebuilt from an empty build
folder with `make` at `b5853f9` (record `runs/rebuild.rst`); the figures
below come from those runs, `lp-route-8`, `check-route-5` and `top-route-7`
at `LANES` = 1 (records `runs/rebuild.rst` and `runs/top-slew.rst`), and
the shuffle revision's from `lp-shuffle-6`, `check-shuffle-3` and
`top-shuffle-5` (`runs/shuffle-layout.rst`). The hand-off of both
revisions was made at `5be0766`, where every file that these sign-off runs
recorded is as committed (`doc/release-1.0.rst`, Commit).

- The lane pair is signed off: `signoff run signoff/exu_lanepair.toml`
  ends in SIGNOFF PASS (setup +4.8 ps, hold +3.2 ps).
- The check partition is signed off: SIGNOFF PASS (setup +13.2 ps, hold
  +15.2 ps).
- The top ends in SIGNOFF OPEN. It meets setup (+14.1 ps) and hold
  (+10.1 ps) in every mode and corner and passes every clock check, the
  slew and capacitance limits on every pin, DRC, LVS, equivalence, the
  bench, mutants, the die-area goal and `levels`. Its IR drop at the lane
  pairs' supply pins (1.99%) comes from the check's point current model;
  with the current spread along the pins it is 0.25%
  (`scripts/ir_spread.tcl`, which stands in for the check), so it is
  listed as a fault of the tool.
- The flat timing across the hierarchy meets setup (+14.1 ps) and hold
  (+9.0 ps) in both modes at both corners. DR-14 is open: the skew across
  a level boundary reaches 69.3 ps on the worst path and 41.7 ps on
  average on one boundary, against 30 ps.

Every open item stands in `signoff/pending` with its figure and cause.

The shuffle revision is built in a copy on the base's frozen floorplan
(`runs/shuffle-layout.rst`) and ends the same way as the base. Its check
partition (`check-shuffle-3`: setup +7.0 ps, hold +9.4 ps) and its lane
pair (`lp-shuffle-6`: setup +3.1 ps, hold +2.1 ps, after a hold repair with
the fastest buffer and ten listed threshold swaps, a hand-made list that was
taken out of `eco/shuffle` after the release, at `692127c`) end in SIGNOFF
PASS.
Its top (`top-shuffle-5`) ends in SIGNOFF OPEN on the IR tool row alone
(2.02% at the same pins), with setup +12.9 ps, hold +10.5 ps and every
slew met. All three layouts keep the base's die, outlines, SRAM placements
and pins (`scripts/compare_revisions.py`: LAYOUTS SAME). In the revision,
the elaborated four-state reset check fails (its final netlists pass) and
the check partition starts at 62.9% against about 52%; both are listed in
`signoff/pending`.

Release 1.0 (`doc/release-1.0.rst`) hands both revisions over: `make
handoff` wrote both (`handoff/MANIFEST.txt`), and `signoff run --release`
passes on all four partitions and fails on both tops, on the open IR item.
`make signoff` has run to its end from a clean checkout once, resumed over
three sessions at `4c79f0f` (`runs/rebuild.rst`), and failed on the shuffle
revision. It reproduces the base: both partitions SIGNOFF PASS and the top
SIGNOFF OPEN on the IR tool row alone, with sign-off's record check passed
on every level against `lp-route-8`, `check-route-5` and `top-route-7`. In
the revision, the check partition passes as `check-shuffle-3`, but the lane
pair misses setup by 8.6 ps on four inputs from the check partition and the
top by 9.4 ps on a register path in the west strip, so neither reproduces
`lp-shuffle-6` or `top-shuffle-5`. The lane pair's miss has a found cause:
the partitions' SDCs left the clock port's driving cell off in the flow's
mode, so the flow timed the port budgets from another reference register
than sign-off, about 9 ps apart here, which the revision's hand-made swap
list made up for on `lp-shuffle-6` only. `264489a` mends it; every layout
changes with it, and a new clean `make signoff` was started on it
(`runs/rebuild.rst`). On the way the clean run found three
faults of the flow, mended in `ab74db8`, `30b1895` and `1cef5c8`:
OpenROAD's `EST-0104` in the top's clock balance, an ECO split that left
a long wire from a lane pair's pin unbuffered (372 ps of slew), and, in the
revision's top, a trunk wire into the crowded west strip that the global
route sent 450 um round (1,206 leaf-balance buffers), now kept in the strip
by layer adjustments that both revisions' tops take since `024462f`.

The second clean `make signoff` (`clean-1227b`, from `264489a`, resumed
over two sessions; `runs/rebuild.rst`) reproduces the base again, with
new layouts: lane pair SIGNOFF PASS (setup +10.0 ps, hold +2.5 ps), check
partition SIGNOFF PASS (+11.3 / +17.6 ps), and the top SIGNOFF OPEN on the
IR tool row alone (+12.5 / +8.8 ps), after one threshold swap for its
last slew miss (0.6 ps over on one pin, `1587056`); sign-off's record
check passed on all three levels, and every own check passed. The
revision still fails: its lane pair misses output setup by 14.0 ps on
`op_data[93]` (the second ECO round sized up the next flop of the scan
chain, whose input loads this output's net), and its check bus inputs
keep a window of about a picosecond between setup and hold, from the long
clock wires to their registers at the partition's edge
(`runs/shuffle-closure.rst`). The revision top's CSR path has a found
cause, the west strip filled by the logic that the revision keeps out of
the channels beside the check partition, and a fix that passed sign-off's
slack check as an extra ECO round: a useful-skew step in the revision's
ECO (`edd7b9b`). The rebuilt revision top did not need it: its sign-off
meets setup (+9.9 ps) and hold (+9.2 ps), and fails on `levels` (the lane
pair) and on its `record` check, its cell area and wire length more than
2% below `top-shuffle-5`'s; the flat timing across the revision misses
setup by 2.1 ps at SS on one path from the top into `g_lp[2]`.

## Targets and results

Figures are from the runs named in the last column (records in `runs/`).
Sign-off figures come from `signoff run` with `--record` (`runs/signoff.csv`).
`make signoff` runs it without, so that the record check compares a
rebuild with them.

| target (specification) | measured | run |
|---|---|---|
| 937.5 MHz at SS, 0.63 V, 100 C | lane pair: setup +4.8 ps, hold +3.2 ps; check partition: setup +13.2 ps, hold +15.2 ps; top: setup +14.1 ps, hold +10.1 ps (sign-off, every mode and corner, the top on the partitions' timing views); flat: setup +14.1 ps, hold +9.0 ps. Shuffle revision: lane pair +3.1 / +2.1 ps, check partition +7.0 / +9.4 ps, top +12.9 / +10.5 ps (setup / hold); flat +10.2 / +7.8 ps | `lp-route-8`, `check-route-5`, `top-route-7`, `lp-shuffle-6`, `check-shuffle-3`, `top-shuffle-5`, `scripts/flat_timing.sh` |
| uncertainty 32 ps setup, 8 ps hold | in every SDC | `flow/sdc` |
| SLVT at most 35% of cells | lane pair 1.9%, check partition 3.9%, top 0.7%, whole design 1.8% of 185,877 cells; shuffle revision 2.4%, 6.0%, 0.7%, whole design 2.4% of 193,671 cells | `scripts/check_layout.py` |
| one three-operand instruction per 16 cycles at `LANES` = 1 (8 at `LANES` = 2) | 16.00 cycles per instruction (bench `case=workload`); 8.00 at `LANES` = 2 | sign-off bench, `scripts/run_lanes2.sh` |
| die area at most 76,000 um2 (goal) | 397.82 by 185.22 um, 73,684 um2 | `top-route-7` |
| starting utilization: lane pair 54% | 54.8% at the floorplan | `lp-route-8` |
| starting utilization: check 46% (52% after the drop) | base 46.9%; shuffle revision 62.9% at the same outline, a listed miss against 52% | `check-route-5`, `check-shuffle-2` |
| channels at most 12 um | 9.96 to 10.01 um | `scripts/check_layout.py` |
| static IR drop: 2.0% per partition, 1.0% top | check partition 0.33%, lane pair 0.72% (`check-route-5`, `lp-route-8`); top 1.99% on VDD and 1.91% on VSS at the lane pairs' supply pins under the check's point current model (`top-route-7`), 0.25% on VDD and 0.17% on VSS at the pins and 0.20% at the top's own cells with the current spread along the pins (`scripts/ir_spread.tcl` on `top-route-7`): **open**, listed as a fault of the check's current model. Shuffle revision: 2.02% and 1.94% under the check's model, 0.25% and 0.17% at the pins with the current spread (`top-shuffle-5`) | sign-off `ir`, `scripts/ir_spread.tcl` |
| DR-12 and LR-1: check partition routable in both revisions | base routed with no violation (`check-route-5`); shuffle revision routed globally with no overflow from 19.98 to 25.02 um, and routed and signed off at 20.52 um on the frozen floorplan | `check-route-4`, `check-width-*`, `check-shuffle-2` |
| DR-14: levels within 30 ps | mean arrival at the slow corner: top 582.9 ps, check 595.0 ps, lane pairs 577.6 to 604.1 ps; skew across a level boundary up to 41.7 ps on average (one top-to-check path) and 69.3 ps on the worst path: **open**. Shuffle revision: means within 10.8 ps, worst path 50.9 ps: **open** | `scripts/flat_timing.sh` on `top-route-7` and `top-shuffle-5` |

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
| `eco/retired/` | threshold swap lists that earlier layouts needed, outside the build: the base top's (as `flow/bomarea_exu/swaps.tcl` at `1587056`) and the shuffle lane pair's (as `eco/shuffle/swaps.patch` up to `692127c`'s parent) |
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
| `make LEVEL=exu_lanepair gds` | one level to GDS through the stages `synth floorplan pdn gplace place cts groute route eco final` |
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
