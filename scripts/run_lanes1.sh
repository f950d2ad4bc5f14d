#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BUILD=${BUILD:-build/lanes1}
PERIOD_NS=1.0667
EXPECTED_CPI=16.00

# RUNS
RUNS=(
  "+case=directed"
  "+case=errors"
  "+case=loads +ld_lat=5 +ld_mix=1 +seed=5"
  "+case=random +st_stall=40 +ld_gap=40 +seed=3"
  "+case=workload"
)

# BUILD
# LANES = 1 is set by the package's define, so the design's own parameters stay untouched.
mkdir -p "$BUILD/logs"
rtl=(rtl/exu_pkg.sv)
for file in rtl/*.sv; do
  [[ $file == rtl/exu_pkg.sv ]] || rtl+=("$file")
done
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN +define+EXU_LANES=1 \
    --top-module exu_tb -Mdir "$BUILD/obj" --build-jobs 4 -j 4 \
    "${rtl[@]}" tb/models/*.sv "$CELLS" tb/exu_tb.sv \
    > "$BUILD/logs/build.log" 2>&1; then
  grep -E '%Error' "$BUILD/logs/build.log" | head -20
  echo "LANES=1 FAIL: the bench does not build, see $BUILD/logs/build.log"
  exit 1
fi

# RUN
failed=0
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$BUILD/logs/$name.log
  # shellcheck disable=SC2086
  "$BUILD/obj/Vexu_tb" $run "+period_ns=$PERIOD_NS" > "$log" 2>&1 || true
  last=$(grep -v '^- ' "$log" | tail -n 1 || true)
  result=PASS
  if [[ $last != "BENCH PASS" ]] || grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log"; then
    result=FAIL
  fi

  # The workload must show the 16-cycle frame of four lanes.
  figure=$(grep -o 'FIGURE cycles_per_instruction [0-9.]*' "$log" | awk '{print $3}' || true)
  if [[ $run == *workload* && $figure != "$EXPECTED_CPI" ]]; then
    result=FAIL
    echo "    cycles per instruction ${figure:-missing}, expected $EXPECTED_CPI"
  fi

  [[ $result == PASS ]] || failed=$((failed + 1))
  printf '%-46s %s %s\n' "$name" "$result" "${figure:+cycles_per_instruction $figure}"
  if [[ $result == FAIL ]]; then
    grep -E '^ERROR|BENCH FAIL|%Error|Assertion' "$log" | head -5 | sed 's/^/    /' || true
  fi
done

if [[ $failed -eq 0 ]]; then
  echo "LANES=1 PASS: ${#RUNS[@]} runs"
else
  echo "LANES=1 FAIL: $failed of ${#RUNS[@]} runs failed, logs in $BUILD/logs"
  exit 1
fi
