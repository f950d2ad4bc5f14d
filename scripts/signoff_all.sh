#!/usr/bin/env bash
# Runs the sign-off command on every level and the project's own checks,
# and fails at the end if any of them failed.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/own
mkdir -p "$out"
failed=()

run() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "   passed"
  else
    echo "   FAILED (see $out/$name.log)"
    tail -n 5 "$out/$name.log" | sed 's/^/   /'
    failed+=("$name")
  fi
}

# SIGN-OFF COMMAND
# The partitions go first: the top takes their DRC and LVS runs. Without
# --record, so that sign-off's record check compares each level's figures
# with the committed runs/signoff.csv: a rebuild is judged against the
# released runs, not written over them. After a change that moves the
# figures, the level is run again with --record and the file committed.
run signoff_exu_lanepair signoff run signoff/exu_lanepair.toml -j 8
run signoff_exu_check signoff run signoff/exu_check.toml -j 8
run signoff_bomarea_exu signoff run signoff/bomarea_exu.toml -j 12
for level in exu_lanepair exu_check bomarea_exu; do
  tail -n 1 "$out/signoff_$level.log"
done

# OWN CHECKS
for level in exu_lanepair exu_check bomarea_exu; do
  run "scan_shift_$level" python3 scripts/scan_shift.py "$level"
done
# Icarus refuses some packed-array selects of the lane pair, so the bench
# runs on the design as Yosys elaborates it.
run reset_xcheck bash scripts/reset_xcheck.sh --yosys
# The same bench on the final netlists of every level.
run reset_xcheck_netlist bash scripts/reset_xcheck.sh --netlist
run flat_timing bash scripts/flat_timing.sh
run layout python3 scripts/check_layout.py

echo "${#failed[@]} failed: ${failed[*]:-none}"
[[ ${#failed[@]} -eq 0 ]]
