#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${OUT:-build/bench/check_survivors}
lanes=${EXU_LANES:-1}
mkdir -p "$out"

# SURVIVORS OF THE CHECK PARTITION'S MUTANTS
# Each is written into a copy of exu_check.sv as the sign-off command
# describes it, and the unit bench must fail on every one.
declare -A MUTANTS=(
  [13]="s/assign first_poison = |(res_active_q & res_poison_q);/assign first_poison = |((res_active_q | ALL_LANES'(8)) \& res_poison_q);/"
  [21]="s/reset_q <= rst_n;/reset_q <= 1'b1;/"
  [90]="s/assign first_start = res_valid_q & ~res_pass_q & first_slot;/assign first_start = res_valid_q \& ~res_pass_q;/"
  [105]="s/seen_poison <= seen_poison | slot_poison;/seen_poison <= seen_poison;/"
  [109]="s/assign first_slot = res_slot_q == '0;/assign first_slot = res_slot_q != '0;/"
)

build() {
  local name=$1 check=$2
  verilator --binary --timing -j 3 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND +define+EXU_LANES="$lanes" \
    --top-module exu_check_tb -Mdir "$out/$name" rtl/exu_pkg.sv rtl/exu_rotate.sv rtl/exu_compare.sv "$check" \
    tests/unit/exu_check_tb.sv > "$out/$name.build.log" 2>&1
}

build plain rtl/exu_check.sv
"$out/plain/Vexu_check_tb" > "$out/plain.log" 2>&1 || { echo "unmutated check partition fails, see $out/plain.log"; exit 1; }
echo "unmutated: $(grep -E 'BENCH' "$out/plain.log")"

missed=0
for number in 13 21 90 105 109; do
  sed "${MUTANTS[$number]}" rtl/exu_check.sv > "$out/exu_check_$number.sv"
  if cmp -s rtl/exu_check.sv "$out/exu_check_$number.sv"; then
    echo "mutant $number: the edit matches nothing in rtl/exu_check.sv"
    missed=$((missed + 1))
    continue
  fi
  build "m$number" "$out/exu_check_$number.sv"
  if "$out/m$number/Vexu_check_tb" > "$out/m$number.log" 2>&1; then
    echo "mutant $number: not caught"
    missed=$((missed + 1))
  else
    echo "mutant $number: caught, $(grep -m1 '^ERROR' "$out/m$number.log" || echo 'no error line')"
  fi
done
echo "LANES=$lanes: $missed of 5 mutants missed"
[[ $missed -eq 0 ]]
