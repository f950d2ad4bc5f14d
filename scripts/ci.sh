#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# STEPS
# Each step runs in the background with its own log and its own sign-off
# folder; the cores are shared out so that the steps together use about 15.
step() {
  local name=$1
  shift
  ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.rc" ) &
}

signoff_step() {
  local level=$1 cores=$2 only=$3
  signoff run "signoff/$level.toml" --only "$only" --out "$out/so_$level" -j "$cores"
}

early_step() {
  local level=$1 target=$2 input=$3
  make LEVEL="$level" "$target" && signoff run "signoff/$level.toml" --early "$input" --out "$out/early_$level" -j 2
}

# Global placement ignores the macro halos, which only legalization clears, so
# the floorplan rules are checked on the legalized placement.
flow_step() {
  make LEVEL=exu_lanepair place \
    && make build/exu_lanepair/5_place.json \
    && python3 scripts/check_floorplan.py exu_lanepair --stage 5_place \
    && signoff run signoff/exu_lanepair.toml --early build/exu_lanepair/5_place.odb --out "$out/early_exu_lanepair" -j 2
}

# The four-state check, then once with rst_n held too short, where it must
# fail. Both builds share one folder, so they run in turn.
reset_checks() {
  bash scripts/reset_xcheck.sh --yosys || return 1
  if bash scripts/reset_xcheck.sh --yosys --short-reset; then
    echo "the four-state check passed with a short reset"
    return 1
  fi
  echo "the four-state check fails with a short reset, as it must"
}

# The Liberty files for synthesis are unpacked once, ahead of the three
# synthesis runs that read them.
make build/lib/.unpacked > "$out/libraries.log" 2>&1 || { echo "FAIL libraries"; cat "$out/libraries.log"; exit 1; }

step model python3 -m pytest -q model tests
step signoff_top signoff_step bomarea_exu 5 lock,design,bench,coverage,mutants
step signoff_lanepair signoff_step exu_lanepair 3 lock,design,bench,coverage,mutants
step signoff_check signoff_step exu_check 3 lock,design,bench,coverage,mutants
step flow_lanepair flow_step
step early_check early_step exu_check synth build/exu_check/1_synth.v
step early_top early_step bomarea_exu synth build/bomarea_exu/1_synth.v
wait

# The second group runs once the sign-off steps are done with the cores.
step lanes2 env JOBS=2 BUILD=build/ci/lanes2 bash scripts/run_lanes2.sh
# The sign-off bench takes twelve runs at most, so the load-bound runs go
# here. They share one build, so they run in one step.
step load_bound env JOBS=2 BUILD=build/ci/bench bash scripts/run_bench.sh load_bound load_pair
step shuffle env JOBS=2 bash scripts/run_shuffle.sh build/ci/shuffle
step reset_xcheck reset_checks
step check_survivors env OUT=build/ci/check_survivors bash tests/unit/run_check_survivors.sh
wait

# SUMMARY
passed=0
failed=0
for rc in "$out"/*.rc; do
  name=$(basename "$rc" .rc)
  if [[ $(cat "$rc") == 0 ]]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (see $out/$name.log)"
    tail -n 15 "$out/$name.log" | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
