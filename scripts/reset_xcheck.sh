#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RAM=tb/models/fakeram7_256x34.sv
BENCH=tb/reset_x_tb.sv
BUILD=build/simcheck/reset

usage() {
  echo "usage: $0 [--short-reset] [--rst-clk N] [--rst-hclk N] [--yosys | --netlist] [--rtl-dir DIR]" >&2
  echo "  --short-reset  negative test, rst_n held for 3 clk cycles only (the check must fail)" >&2
  echo "  --rst-clk N    rst_n held for N clk cycles (default 9), or --rst-hclk hclk cycles if that is longer" >&2
  echo "  --rst-hclk N   the hclk part of the rst_n length (default 5)" >&2
  echo "  --yosys        simulate the design as elaborated by Yosys (read_slang, proc) instead of the RTL text" >&2
  echo "  --netlist      simulate the final gate-level netlists of every level (build/LEVEL/final.v) instead" >&2
  echo "  --rtl-dir DIR  RTL directory (default rtl)" >&2
}

rtl_dir=rtl
front=rtl
plusargs=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --short-reset) plusargs+=(+rst_clk=3 +rst_hclk=0) ;;
    --rst-clk)
      [[ $# -ge 2 && $2 =~ ^[0-9]+$ ]] || { usage; exit 2; }
      plusargs+=("+rst_clk=$2")
      shift
      ;;
    --rst-hclk)
      [[ $# -ge 2 && $2 =~ ^[0-9]+$ ]] || { usage; exit 2; }
      plusargs+=("+rst_hclk=$2")
      shift
      ;;
    --yosys) front=yosys ;;
    --netlist) front=netlist ;;
    --rtl-dir)
      [[ $# -ge 2 ]] || { usage; exit 2; }
      rtl_dir=$2
      shift
      ;;
    *) usage; exit 2 ;;
  esac
  shift
done

fail() {
  echo "RESET X FAIL: $*"
  exit 1
}

for file in "$CELLS" "$RAM" "$BENCH"; do
  [[ -f $file ]] || fail "$file is missing"
done
read -r -a rtl <<< "$(python3 flow/synth/rtl_files.py bomarea_exu --dir "$rtl_dir")"
[[ ${#rtl[@]} -gt 1 ]] || fail "no RTL of bomarea_exu in $rtl_dir"
mkdir -p "$BUILD"
if [[ $front == netlist ]]; then
  echo "front end: netlist, build/{bomarea_exu,exu_lanepair,exu_check}/final.v"
else
  echo "front end: $front, RTL from $rtl_dir"
fi

# ELABORATION
# Yosys turns every process into flops and multiplexers, which carry an
# unknown select further than the RTL's if and case statements do. An
# unknown can therefore show here that the RTL text hides, not the reverse.
sources=("${rtl[@]}")
if [[ $front == yosys ]]; then
  {
    echo "read_liberty -lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x34.lib"
    echo "read_liberty -lib $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
    echo "read_slang --top bomarea_exu ${rtl[*]}"
    echo "chformal -remove"
    echo "hierarchy -check -top bomarea_exu"
    echo "proc"
    echo "opt_clean"
    echo "write_verilog -noattr $BUILD/bomarea_exu_elab.v"
  } > "$BUILD/elab.ys"
  yosys -q -l "$BUILD/elab.log" "$BUILD/elab.ys" > /dev/null 2>&1 || fail "Yosys did not elaborate the RTL, see $BUILD/elab.log"
  sources=("$BUILD/bomarea_exu_elab.v")
fi

# FINAL NETLISTS
# The routed netlists of the three levels with the kit's models, whose
# flops start unknown. The kit models the regular threshold only; the
# other thresholds get wrappers of the same function (as in
# scripts/scan_shift.py). Proc's don't-care multiplexers, which the
# elaboration above keeps, are gone here: synthesis resolved them.
if [[ $front == netlist ]]; then
  netlists=(build/bomarea_exu/final.v build/exu_lanepair/final.v build/exu_check/final.v)
  for file in "${netlists[@]}"; do
    [[ -f $file ]] || fail "$file is missing"
  done
  python3 - "$BUILD/thresholds.v" "${netlists[@]}" <<'PYTHON' || fail "no cell models for the netlists"
import re, sys
sys.path.insert(0, "scripts")
import scan_shift
cells = scan_shift.read_cell_models()
used = set()
for path in sys.argv[2:]:
    with open(path) as handle:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", handle.read(), re.M))
scan_shift.threshold_wrappers(used, cells, sys.argv[1])
PYTHON
  models=()
  for name in $(python3 -c "import sys; sys.path.insert(0, 'scripts'); import scan_shift; print(' '.join(scan_shift.CELL_FILES))"); do
    models+=("$FLOW_HOME/platforms/asap7/verilog/stdcell/$name")
  done
  sources=("${netlists[@]}" "$BUILD/thresholds.v" "${models[@]}")
fi

# BUILD
# The kit's sequential models give the clock gate cell. Their ifnone
# notes concern only specify paths, which this bench does not use.
# The netlist front end brings the sequential models with the others.
[[ $front == netlist ]] && sequential=() || sequential=("$CELLS")
if ! iverilog -g2012 -o "$BUILD/reset_x.vvp" -s reset_x_tb "$BENCH" "${sources[@]}" "$RAM" "${sequential[@]}" \
    > "$BUILD/compile.log" 2>&1; then
  echo "Icarus refused the design, see $BUILD/compile.log:"
  grep -E '^[^ :]+:[0-9]+: (error|sorry|assert)' "$BUILD/compile.log" \
    | grep -v -e 'ifnone with an edge-sensitive path' -e 'constant selects in always_' \
    -e 'Unable to elaborate' -e 'not allowed in a constant expression' \
    | sort -t: -k1,1 -k2,2n -u | sed 's/^/  /'
  grep -q -e 'Aborted' -e 'assert:' "$BUILD/compile.log" && echo "  (Icarus stopped at this assertion, so the rest of the design was not elaborated)"
  fail "the design was not simulated"
fi
wide=$(grep -c 'constant selects in always_' "$BUILD/compile.log" || true)
if [[ $wide -gt 0 ]]; then
  echo "note: $wide always_* processes are sensitive to whole vectors in Icarus, which changes no value"
fi

# RUN
# The bench watches the ready and valid outputs of the core links and the
# AHB response, and prints their names first.
start=$(date +%s)
vvp -n "$BUILD/reset_x.vvp" "${plusargs[@]}" > "$BUILD/sim.log" 2>&1 || true
grep -E '^(CONTROL|RELEASE|UNKNOWN|INFO)' "$BUILD/sim.log" || true
if grep -qiE 'assertion|^ERROR|error:' "$BUILD/sim.log"; then
  grep -iE 'assertion|^ERROR|error:' "$BUILD/sim.log" | head -5 | sed 's/^/  /'
  fail "the simulation reported errors"
fi
result=$(grep -E '^RESET X (PASS|FAIL)' "$BUILD/sim.log" || true)
[[ -n $result ]] || fail "the simulation did not finish, see $BUILD/sim.log"
echo "$result ($(($(date +%s) - start)) s)"
[[ $result == "RESET X PASS"* ]]
