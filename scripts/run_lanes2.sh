#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BUILD=${BUILD:-build/lanes2}
PERIOD_NS=1.0667
EXPECTED_CPI=8.00

# RUNS
# The sign-off runs of design.json, the release-queue case of LR-5, and the
# loads into a busy bank and the loads of one register with the variant's
# limits.
mapfile -t RUNS < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [[ ${#RUNS[@]} -eq 0 ]]; then
  echo "LANES=2 FAIL: no bench runs in design.json"
  exit 1
fi
RUNS+=("+case=release_meet +verbose=1")
RUNS+=("+case=load_bound +ld_wait=45 +ld_release=52")
RUNS+=("+case=load_pair +ld_wait=45 +ld_release=52 +max_cycles=6000")

# KNOWN MISSES
# A listed run must fail, and is then reported with its reason instead of
# failing the script. A listed run that passes fails the script, so that the
# list is cut as soon as a later RTL drop mends the miss.
declare -A KNOWN_MISSES=(
  [case=release_meet,verbose=1]="LR-5: a load completion and an illegal instruction that enter the release queue in the cycle before a check decision put its release 5 cycles after the lane pairs, against 4"
)

# BUILD
# LANES = 2 is set by the package's define, so the design's own parameters stay untouched.
mkdir -p "$BUILD/logs"
rtl=(rtl/exu_pkg.sv)
for file in rtl/*.sv; do
  [[ $file == rtl/exu_pkg.sv ]] || rtl+=("$file")
done
JOBS=${JOBS:-4}
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN +define+EXU_LANES=2 \
    --top-module exu_tb -Mdir "$BUILD/obj" --build-jobs "$JOBS" -j "$JOBS" \
    "${rtl[@]}" tb/models/*.sv "$CELLS" tb/exu_tb.sv \
    > "$BUILD/logs/build.log" 2>&1; then
  grep -E '%Error' "$BUILD/logs/build.log" | head -20
  echo "LANES=2 FAIL: the bench does not build, see $BUILD/logs/build.log"
  exit 1
fi

# RUN
FRAME=8
failed=0
missed=0
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$BUILD/logs/$name.log
  # shellcheck disable=SC2086
  "$BUILD/obj/Vexu_tb" $run "+period_ns=$PERIOD_NS" > "$log" 2>&1 || true
  last=$(grep -v '^- ' "$log" | tail -n 1 || true)
  result=PASS
  problems=$(grep -E '^ERROR|BENCH FAIL|%Error|Assertion' "$log" | head -5 || true)
  if [[ $last != "BENCH PASS" ]] || grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log"; then
    result=FAIL
    [[ -n $problems ]] || problems="the log ends with: ${last:-nothing}"
  fi

  # The workload must show the eight-cycle frame of eight lanes.
  figure=$(grep -o 'FIGURE cycles_per_instruction [0-9.]*' "$log" | awk '{print $3}' || true)
  if [[ $run == *workload* && $figure != "$EXPECTED_CPI" ]]; then
    result=FAIL
    problems+=$'\n'"cycles per instruction ${figure:-missing}, expected $EXPECTED_CPI"
  fi

  # The bench does not time releases, so the trace of release_meet is read
  # here. Its check decisions (warps 0 and 1) must all reach sb_ in the cycle
  # of the frame of its first release, which finds the queue empty and so
  # comes 4 cycles after the lane pairs.
  if [[ $run == *release_meet* ]]; then
    late=$(awk -v frame=$FRAME '
      $1 == "cycle" && $3 == "release" && ($5 == 0 || $5 == 1) {
        count++
        cycle = $2 + 0
        if (count == 1) first = cycle
        else if ((cycle - first) % frame != 0)
          printf "release warp %d reg %d late, in frame cycle %d instead of %d\n", $5, $7, cycle % frame, first % frame
      }
      END { if (count < 2) print "fewer than two check releases in the trace" }' "$log")
    if [[ -n $late ]]; then
      result=FAIL
      problems+=$'\n'"$late"
    fi
  fi

  # A listed run is its known miss only when late releases are all that is
  # wrong with it. Any other problem fails it as usual.
  reason=${KNOWN_MISSES[$name]:-}
  other=$(echo "$problems" | grep -vE ' late|^BENCH FAIL|^$' || true)
  if [[ -n $reason && $result == FAIL && $problems == *" late"* && -z $other ]]; then
    result="KNOWN MISS"
    missed=$((missed + 1))
  elif [[ -n $reason && $result == PASS ]]; then
    result=FAIL
    problems+=$'\n'"passes, but is listed as a known miss ($reason)"
  fi

  [[ $result != FAIL ]] || failed=$((failed + 1))
  printf '%-52s %s %s\n' "$name" "$result" "${figure:+cycles_per_instruction $figure}"
  if [[ $result == "KNOWN MISS" ]]; then
    echo "    $reason"
  fi
  if [[ $result != PASS && -n $problems ]]; then
    echo "$problems" | sed '/^$/d; s/^/    /'
  fi
done

if [[ $failed -eq 0 ]]; then
  echo "LANES=2 PASS: ${#RUNS[@]} runs, known misses: $missed"
else
  echo "LANES=2 FAIL: $failed of ${#RUNS[@]} runs failed, known misses: $missed, logs in $BUILD/logs"
  exit 1
fi
