#!/bin/bash
# Lint and unit testbenches of exu_check, exu_csr and exu_sync at LANES 2 and 1.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/check
mkdir -p $out

check_rtl="rtl/exu_pkg.sv rtl/exu_rotate.sv rtl/exu_compare.sv rtl/exu_check.sv"
csr_rtl="rtl/exu_sync.sv rtl/exu_ahb_slave.sv rtl/exu_csr_regs.sv rtl/exu_csr.sv"

for lanes in 2 1; do
  verilator --lint-only -Wall tests/unit/exu_pkg.vlt +define+EXU_LANES=$lanes $check_rtl --top-module exu_check
  verilator --lint-only -Wall +define+EXU_LANES=$lanes $csr_rtl --top-module exu_csr

  verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND +define+EXU_LANES=$lanes \
    --top-module exu_check_tb -Mdir $out/check_tb_$lanes $check_rtl tests/unit/exu_check_tb.sv > $out/check_tb_$lanes.log
  $out/check_tb_$lanes/Vexu_check_tb

  # nominal clocks, then a core clock slower than hclk
  for clk_period in 1067 9011; do
    verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND +define+EXU_LANES=$lanes \
      -GCLK_PERIOD=$clk_period --timescale 1ps/1ps --top-module exu_csr_tb -Mdir $out/csr_tb_${lanes}_$clk_period \
      $csr_rtl tests/unit/exu_csr_tb.sv > $out/csr_tb_${lanes}_$clk_period.log
    $out/csr_tb_${lanes}_$clk_period/Vexu_csr_tb
  done
done
echo "unit testbenches passed"
