#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

input=build
out=build/flat
modes="func shift"
corners="slow fast"
no_spef=0
ideal_clocks=0
while [ $# -gt 0 ]; do
  case $1 in
    --input) input=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --no-spef) no_spef=1; shift ;;
    --ideal-clocks) ideal_clocks=1; shift ;;
    *)
      echo "usage: scripts/flat_timing.sh [--input DIR] [--out DIR] [--modes 'func shift'] [--corners 'slow fast'] [--no-spef] [--ideal-clocks]" >&2
      exit 2 ;;
  esac
done
mkdir -p "$out"

export FLOW_DIR=flow
export PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
export LEVEL=bomarea_exu
export BUILD=build/bomarea_exu
export FLAT_INPUT=$input
export FLAT_NO_SPEF=$no_spef
export FLAT_IDEAL_CLOCKS=$ideal_clocks

# SESSIONS
# One sta session per mode and corner, one after the other.
status=0
begin=$SECONDS
for mode in $modes; do
  for corner in $corners; do
    name=${mode}_$corner
    rm -f "$out/$name.rpt" "$out/$name.summary"
    echo "flat timing: $name"
    start=$SECONDS
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORT=$out/$name.rpt \
      sta -no_init -no_splash -exit -threads 4 scripts/flat_timing.tcl > "$out/$name.log" 2>&1
    code=$?
    if [ ! -s "$out/$name.summary" ]; then
      printf 'session\tsta stopped with status %d before its summary, see %s\tNOT RUN\n' \
        $code "$out/$name.log" > "$out/$name.summary"
      code=2
    fi
    echo "  $((SECONDS - start)) s, status $code"
    if [ $code -eq 2 ] || [ $code -gt $status ]; then
      status=$code
    fi
  done
done

# SUMMARY
echo
printf '%-6s %-6s %-28s %-8s %s\n' mode corner check result value
for mode in $modes; do
  for corner in $corners; do
    while IFS=$'\t' read -r check value result; do
      printf '%-6s %-6s %-28s %-8s %s\n' "$mode" "$corner" "$check" "$result" "$value"
    done < "$out/${mode}_$corner.summary"
  done
done
echo
echo "inputs: $input, reports: $out, total run time $((SECONDS - begin)) s"
# Status 2 also stands for a development run (--no-spef, --ideal-clocks),
# which never passes.
case $status in
  0) echo "flat timing: PASS" ;;
  1) echo "flat timing: FAIL (negative slack)" ;;
  *) echo "flat timing: NOT RUN (a check could not be made, see the rows marked NOT RUN)" ;;
esac
exit $status
