#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."

if [[ $# -gt 1 ]]; then
  echo "usage: $0 [COPY_DIR]" >&2
  exit 2
fi
copy=$(realpath -m "${1:-build/shuffle}")
lanes=${EXU_LANES:-1}
jobs=${JOBS:-2}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
PERIOD_NS=1.0667
failed=0

# COPY
if ! bash scripts/make_revision.sh shuffle "$copy"; then
  echo "SHUFFLE FAIL: the revision cannot be made"
  exit 1
fi
cd "$copy"
mkdir -p build/shuffle_bench

# CASES
# The revision's cases come from its own patch, so they must still be what
# its generator writes at the design's LANES. The LANES = 2 variant runs on
# cases generated for it, as the masks case follows the lane count.
stale=0
if ! env -u EXU_LANES python3 model/gen_cases.py build/shuffle_bench/cases > /dev/null; then
  echo "cases          FAIL  model/gen_cases.py stopped with an error"
  failed=$((failed + 1))
else
  for file in build/shuffle_bench/cases/*.txt; do
    cmp -s "$file" "tests/cases/$(basename "$file")" || stale=$((stale + 1))
  done
  if [[ $stale -eq 0 ]]; then
    echo "cases          PASS  tests/cases equal the revision's generator"
  else
    echo "cases          FAIL  $stale case files differ from model/gen_cases.py, regenerate eco/shuffle/cases.patch"
    failed=$((failed + 1))
  fi
fi
if [[ $lanes -ne 1 ]] && ! EXU_LANES=$lanes python3 model/gen_cases.py > /dev/null; then
  echo "SHUFFLE FAIL: no cases for LANES $lanes"
  exit 1
fi

# BUILD
build_bench() {
  local rtl_dir=$1
  local obj=$2
  local files=("$rtl_dir/exu_pkg.sv")
  local file
  for file in "$rtl_dir"/*.sv; do
    [[ $file == "$rtl_dir/exu_pkg.sv" ]] || files+=("$file")
  done
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN +define+EXU_LANES="$lanes" \
    --top-module exu_tb -Mdir "$obj" --build-jobs "$jobs" -j "$jobs" \
    "${files[@]}" tb/models/*.sv "$CELLS" tb/exu_tb.sv > "$obj.log" 2>&1
}

run_bench() {
  local binary=$1
  local log=$2
  shift 2
  timeout 300 "$binary" "$@" "+period_ns=$PERIOD_NS" > "$log" 2>&1
  [[ $(grep -v '^- ' "$log" | tail -n 1) == "BENCH PASS" ]] && ! grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log"
}

start=$(date +%s)
if ! build_bench rtl build/shuffle_bench/obj; then
  grep -E '%Error' build/shuffle_bench/obj.log | head -10
  echo "SHUFFLE FAIL: the revision's bench does not build at LANES $lanes"
  exit 1
fi
echo "build          PASS  LANES $lanes, $(( $(date +%s) - start )) s"

# BENCH RUNS
# Every run that design.json lists for the sign-off bench, and the shuffles,
# busy-bank loads and load pair cases, which the sign-off's limit of twelve
# runs leaves out.
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
runs+=("+case=shuffles")
if [[ $lanes -eq 1 ]]; then
  runs+=("+case=load_bound +ld_wait=91 +ld_release=98")
  runs+=("+case=load_pair +ld_wait=91 +ld_release=98 +max_cycles=6000")
else
  runs+=("+case=load_bound +ld_wait=45 +ld_release=52")
  runs+=("+case=load_pair +ld_wait=45 +ld_release=52 +max_cycles=6000")
fi
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=build/shuffle_bench/$name.log
  # shellcheck disable=SC2086
  if run_bench build/shuffle_bench/obj/Vexu_tb "$log" $run; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-14s %s  %s\n' "bench" "$result" "$name $(grep -o 'FIGURE .*' "$log" || true)"
  [[ $result == PASS ]] || grep -E '^ERROR|BENCH FAIL|%Error|Assertion' "$log" | head -5 | sed 's/^/    /'
done

# STUCK SHUFFLE SELECTS
# Each fault is put into a copy of the check partition's RTL. The shuffles
# case must then fail, and the unit itself must report a mismatch fault
# (code 1), since a thread meets another lane's select in its other pass.
# That case waits for every release, so the bench prints the fault before it
# reaches its error limit.
declare -A STUCK=(
  [lane1_select]="s/assign index = candidate_index(/assign index = (l == 1) ? '0 : candidate_index(/"
  [lane2_stage]="s/candidate_index(LW'(l), leave_half,/candidate_index(LW'(l), (l == 2) ? 1'b0 : leave_half,/"
)
variants=(lane1_select)
[[ $lanes -eq 1 ]] && variants+=(lane2_stage)
for variant in "${variants[@]}"; do
  dir=build/shuffle_bench/stuck_$variant
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/*.sv "$dir/rtl/"
  sed -i "${STUCK[$variant]}" "$dir/rtl/exu_check.sv"
  if cmp -s rtl/exu_check.sv "$dir/rtl/exu_check.sv"; then
    echo "stuck          FAIL  $variant: the select was not found in rtl/exu_check.sv"
    failed=$((failed + 1))
    continue
  fi
  if ! build_bench "$dir/rtl" "$dir/obj"; then
    echo "stuck          FAIL  $variant: the bench does not build"
    failed=$((failed + 1))
    continue
  fi
  log=$dir/case=shuffles.log
  if run_bench "$dir/obj/Vexu_tb" "$log" +case=shuffles; then
    echo "stuck          FAIL  $variant: the bench passes"
    failed=$((failed + 1))
  elif ! grep -q 'unexpected fault code 1' "$log"; then
    echo "stuck          FAIL  $variant: the bench fails, but the unit reports no mismatch fault"
    failed=$((failed + 1))
  else
    echo "stuck          PASS  $variant: $(grep -c 'unexpected fault code 1' "$log") unexpected mismatch faults, bench fails as it must"
  fi
done

# VERDICT
if [[ $failed -eq 0 ]]; then
  echo "SHUFFLE PASS: LANES $lanes, $(( $(date +%s) - start )) s"
else
  echo "SHUFFLE FAIL: $failed checks failed, logs in $copy/build/shuffle_bench"
  exit 1
fi
