include = ["signoff/bomarea_exu.limits.toml", "signoff/bomarea_exu.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/bomarea_exu/1_synth.v"
odb = "build/bomarea_exu/final.odb"
gds = "build/bomarea_exu/final.gds"

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/bomarea_exu.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/bomarea_exu.sdc"]

# HARDENED PARTITIONS
[[macro]]
name = "exu_lanepair"
lef = "build/exu_lanepair/abstract/exu_lanepair.lef"
gds = "build/exu_lanepair/final.gds"
lib = { slow = "build/exu_lanepair/abstract/exu_lanepair_slow.lib", fast = "build/exu_lanepair/abstract/exu_lanepair_fast.lib", typical = "build/exu_lanepair/abstract/exu_lanepair_typical.lib" }

[[macro]]
name = "exu_check"
lef = "build/exu_check/abstract/exu_check.lef"
gds = "build/exu_check/final.gds"
lib = { slow = "build/exu_check/abstract/exu_check_slow.lib", fast = "build/exu_check/abstract/exu_check_fast.lib", typical = "build/exu_check/abstract/exu_check_typical.lib" }

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# The ready signals take the budget of their link. The scan chain ends carry
# nothing in the functional mode, where they keep a tenth of a period, and shift at 100 MHz with half a period each
# way. In shift mode every functional port keeps its functional budget.
[[timing.port]]
name = ["issue_ready"]
modes = ["func", "shift"]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["ldret_ready"]
modes = ["func", "shift"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["st_ready"]
modes = ["func", "shift"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["issue_*"]
modes = ["shift"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = ["ldret_*"]
modes = ["shift"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = ["st_*"]
modes = ["shift"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["sb_*"]
modes = ["shift"]
output_ns = [0.0, 0.535]

[[timing.port]]
name = ["fault_*"]
modes = ["shift"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# hresetn rises synchronously to hclk and releases the AHB side, so it takes
# the AHB-Lite budget.
[[timing.port]]
name = ["hresetn"]
modes = ["func", "shift"]
input_ns = [0.0, 2.0]

# The scan enable changes only between shift bursts and arrives early, which
# leaves most of the cycle to its buffer tree. Shift holds it at the scan
# flops, so its paths to the clock gates are timed there.
[[timing.port]]
name = ["scan_en"]
modes = ["func", "shift"]
input_ns = [0.0, 0.2]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after global placement"

# CLOCK CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted asynchronously and released through two-stage synchronizers into clk and into hclk"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "asserted asynchronously through a two-stage synchronizer into hclk, whose output is ORed with the pin, and released by the pin, which AHB-Lite deasserts synchronously to hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request_h_reg", "u_csr.acknowledge_c_reg"]
reason = "four-phase request and acknowledge of the register bridge, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.request_write_reg", "u_csr.request_index[*]_reg", "u_csr.request_data[*]_reg"]
reason = "held stable by the AHB side while the request is high, and taken in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.response_data[*]_reg"]
reason = "held stable by the core side while the acknowledge is high, and taken in hclk only after the synchronized acknowledge"

# UNUSED PORT BITS
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "the widest register, an event counter, has 16 bits, so read data bits 31:16 are always 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "issue_data[29]", "issue_data[30]", "issue_data[31]"]
reason = "an AHB-Lite slave tells a transfer from IDLE and BUSY by htrans[1] alone, and bits 31:29 of the instruction word are ignored"

# LOAD-RETURN BOUND
# The design's bench holds its limit of twelve runs, so the refused-beat
# bound and two loads of one register run as a second bench of the same top.
[[extra_bench]]
top = "exu_tb"
files = ["tb/exu_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=load_bound +ld_wait=91 +ld_release=98", "+case=load_pair +ld_wait=91 +ld_release=98 +max_cycles=6000"]
