#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BUILD=build/bench
PERIOD_NS=${PERIOD_NS:-1.0667}
JOBS=${JOBS:-4}

# RUNS
declare -A RUNS=(
  [directed]="+case=directed"
  [loads_lat0]="+case=loads +ld_lat=0"
  [loads_mixed]="+case=loads +ld_lat=20 +ld_mix=1 +ld_gap=30 +seed=2"
  [loads_full]="+case=loads +ld_lat=5 +ld_mix=1 +seed=5"
  [errors]="+case=errors"
  [random_stall]="+case=random +st_stall=40 +ld_gap=40 +seed=3"
  [csr]="+case=csr"
  [reset_core]="+case=reset_core +rst_clk=19"
  [reset_ahb]="+case=reset_ahb +hrst_hclk=4"
  [reset_both]="+case=reset_both +rst_clk=19 +hrst_hclk=4"
  [workload]="+case=workload"
  [masks]="+case=masks"
  [load_bound]="+case=load_bound +ld_wait=91 +ld_release=98"
  # A hang holds issue_ready low for good, so the watchdog is set at about
  # twice the case's length.
  [load_pair]="+case=load_pair +ld_wait=91 +ld_release=98 +max_cycles=6000"
  # The random runs start every register and memory from random bits, so the
  # first reset, at its minimum length, is taken from a random state.
  [reset_core_random]="+case=reset_core +rst_clk=19 +verilator+rand+reset+2 +verilator+seed+11"
  [reset_ahb_random]="+case=reset_ahb +hrst_hclk=4 +verilator+rand+reset+2 +verilator+seed+12"
  [reset_both_random]="+case=reset_both +rst_clk=19 +hrst_hclk=4 +verilator+rand+reset+2 +verilator+seed+13"
)
ORDER="directed loads_lat0 loads_mixed loads_full errors random_stall csr reset_core reset_ahb reset_both workload masks"
ORDER+=" load_bound load_pair"
ORDER+=" reset_core_random reset_ahb_random reset_both_random"

build=1
selected=()
for arg in "$@"; do
  case $arg in
    --no-build) build=0 ;;
    --list)
      for name in $ORDER; do
        echo "$name ${RUNS[$name]}"
      done
      exit 0
      ;;
    *)
      if [[ -z ${RUNS[$arg]+set} ]]; then
        echo "usage: $0 [--no-build] [--list] [RUN ...]" >&2
        echo "runs: $ORDER" >&2
        exit 2
      fi
      selected+=("$arg")
      ;;
  esac
done
if [[ ${#selected[@]} -eq 0 ]]; then
  read -r -a selected <<< "$ORDER"
fi

# BUILD
# The cell library sets its own timescale, so every other file gets 1ns/1ps explicitly.
mkdir -p "$BUILD/logs"
if [[ $build -eq 1 ]]; then
  rtl=(rtl/exu_pkg.sv)
  for file in rtl/*.sv; do
    [[ $file == rtl/exu_pkg.sv ]] || rtl+=("$file")
  done
  verilator --binary --timing --timescale 1ns/1ps -Wno-SPECIFYIGN \
    --top-module exu_tb -Mdir "$BUILD/obj" --build-jobs "$JOBS" -j "$JOBS" \
    "${rtl[@]}" tb/models/*.sv "$CELLS" tb/exu_tb.sv \
    > "$BUILD/logs/build.log" 2>&1 || {
      grep -E '%(Error|Warning)' "$BUILD/logs/build.log" | head -20
      echo "build failed, see $BUILD/logs/build.log"
      exit 1
    }
fi

# RUN
failed=0
for name in "${selected[@]}"; do
  log=$BUILD/logs/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$BUILD/obj/Vexu_tb" ${RUNS[$name]} "+period_ns=$PERIOD_NS" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1 || true)
  if [[ $last == "BENCH PASS" ]] && ! grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  figure=$(grep -o 'FIGURE .*' "$log" || true)
  printf '%-14s %s %6.1f s  %s\n' "$name" "$result" "$seconds" "$figure"
  if [[ $result == FAIL ]]; then
    grep -E '^ERROR|BENCH FAIL|%Error|Assertion' "$log" | head -5 | sed 's/^/    /'
  fi
done

echo "${#selected[@]} runs, $failed failed"
[[ $failed -eq 0 ]]
