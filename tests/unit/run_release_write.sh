#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${OUT:-build/bench/release_write}
mkdir -p "$out"

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl=(rtl/exu_pkg.sv)
for file in rtl/*.sv; do
  [[ $file == rtl/exu_pkg.sv ]] || rtl+=("$file")
done

# The wrapper looks inside the unit, which the sign-off bench may not do.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module release_write_tb -Mdir "$out/obj" --build-jobs 3 -j 3 \
  "${rtl[@]}" tb/models/*.sv "$cells" tb/exu_tb.sv tests/unit/release_write_tb.sv \
  > "$out/build.log" 2>&1 || { grep -E '%Error' "$out/build.log" | head -20; exit 1; }

failed=0
for run in "+case=workload" "+case=directed" "+case=random +st_stall=40 +ld_gap=40 +seed=3" "+case=errors"; do
  log=$out/$(echo "$run" | tr -d '+' | tr ' =' '__').log
  # shellcheck disable=SC2086
  "$out/obj/Vrelease_write_tb" $run +period_ns=1.0667 > "$log" 2>&1 || true
  if grep -q '^BENCH PASS' "$log" && ! grep -q '^ERROR' "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  echo "$run: $result, $(grep -o 'RELEASE TO LAST SLOT WRITE.*' "$log" || echo 'no figure')"
done
[[ $failed -eq 0 ]]
