#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/stuck
mkdir -p $out

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl="rtl/exu_pkg.sv rtl/exu_lanepair.sv rtl/exu_banks.sv rtl/exu_collector.sv rtl/exu_result_hold.sv
  rtl/exu_clock_gate.sv rtl/exu_bank_ram.sv rtl/exu_lane.sv rtl/exu_alu.sv rtl/exu_fma.sv rtl/exu_fma_lzc.sv
  rtl/exu_fma_mul.sv tb/models/fakeram7_256x34.sv"

failed=0
for lanes in 2 1; do
  obj=$out/lanepair_tb_$lanes
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    +define+EXU_LANES=$lanes --top-module exu_lanepair_tb -Mdir $obj $rtl "$cells" tests/unit/exu_lanepair_tb.sv \
    > $obj.log 2>&1 || { tail -20 $obj.log; exit 1; }

  # the plain random run first, then one run for each stuck word
  for run in "+seed=1" \
      "+stuck=result +stuck_bits=1" "+stuck=operand +stuck_bits=1" \
      "+stuck=result +stuck_bits=2" "+stuck=operand +stuck_bits=2" "+stuck=store"; do
    log=$out/lanes${lanes}_$(echo "$run" | tr -d '+' | tr ' =' '__').log
    # A stuck run also needs its own verdict line
    verdict='^PASS$'
    [[ $run == *stuck* ]] && verdict='^STUCK .*: PASS,'
    # shellcheck disable=SC2086
    if $obj/Vexu_lanepair_tb $run > "$log" 2>&1 && grep -q '^PASS$' "$log" && grep -q "$verdict" "$log"; then
      result=PASS
    else
      result=FAIL
      failed=$((failed + 1))
    fi
    echo "LANES=$lanes $run: $result"
    grep -E '^(STUCK|ERROR)' "$log" | head -5 | sed 's/^/    /' || true
  done
done

echo "$failed runs failed"
[[ $failed -eq 0 ]]
