{
  "top": "exu_lanepair",
  "files": [
    "rtl/exu_pkg.sv",
    "rtl/exu_lanepair.sv",
    "rtl/exu_alu.sv",
    "rtl/exu_bank_ram.sv",
    "rtl/exu_banks.sv",
    "rtl/exu_clock_gate.sv",
    "rtl/exu_collector.sv",
    "rtl/exu_fma.sv",
    "rtl/exu_fma_lzc.sv",
    "rtl/exu_fma_mul.sv",
    "rtl/exu_lane.sv",
    "rtl/exu_result_hold.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "exu_tb",
    "files": [
      "rtl/bomarea_exu.sv",
      "rtl/exu_ahb_slave.sv",
      "rtl/exu_check.sv",
      "rtl/exu_compare.sv",
      "rtl/exu_csr.sv",
      "rtl/exu_csr_regs.sv",
      "rtl/exu_issue.sv",
      "rtl/exu_load_table.sv",
      "rtl/exu_release_queue.sv",
      "rtl/exu_reset.sv",
      "rtl/exu_rotate.sv",
      "rtl/exu_scheduler.sv",
      "rtl/exu_scoreboard.sv",
      "rtl/exu_store_buffer.sv",
      "rtl/exu_sync.sv",
      "tb/exu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_lp[0].u_lp",
    "plusargs": [
      "+case=directed",
      "+case=loads +ld_lat=0",
      "+case=loads +ld_lat=20 +ld_mix=1 +ld_gap=30 +seed=2",
      "+case=loads +ld_lat=5 +ld_mix=1 +seed=5",
      "+case=errors",
      "+case=random +st_stall=40 +ld_gap=40 +seed=3",
      "+case=csr",
      "+case=reset_core +rst_clk=19",
      "+case=reset_ahb +hrst_hclk=4",
      "+case=reset_both +rst_clk=19 +hrst_hclk=4",
      "+case=workload",
      "+case=masks"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/exu_lanepair.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
