kind = "block"
kit = "asap7"
cells = 18000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.port]]
name = ["issue_*"]
modes = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = ["ldret_*"]
modes = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = ["st_*"]
modes = ["func"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["sb_*"]
modes = ["func"]
output_ns = [0.0, 0.535]

[[timing.port]]
name = ["fault_*"]
modes = ["func"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_cycles_per_instruction"
max = 16.0

[[goal]]
figure = "die_area_um2"
max = 76000
