# Bachata-IFU 875 MHz grade sign-off limits, from the specification
kind = "block"
kit  = "asap7"

# Planned size: twice the 23,279 cells synthesized at the RTL freeze
cells = 47000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power scaled from 800 MHz to 875 MHz (3.0 and 1.5 mW x 875/800)
[power]
macro_mw.fakeram_256x128 = 3.3
macro_mw.fakeram7_256x34 = 1.65

# Clocks: 875 MHz core clock; scan shift and APB as at 800 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.142
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = "pclk"
period_ns      = 10.0
uncertainty_ns = [0.010, 0.040]

# Core-clock port budgets keep their share of the cycle at 800 MHz, since
# the neighbouring units move to the same clock: 500 ps is 40%, 450 ps 36%,
# 550 ps 44% and 650 ps 52% of 1.25 ns

# Predictor and TLB, north edge
[[timing.port]]
name       = "bp_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name      = "itlb_*"
modes     = ["func"]
input_pct = [0, 40]

# Decode clusters, south edge
[[timing.port]]
name       = "c0_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 36]

[[timing.port]]
name       = "c1_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 36]

# L2 miss requests and fills, west edge
[[timing.port]]
name       = "l2_*"
modes      = ["func"]
input_pct  = [0, 44]
output_pct = [0, 44]

# Back-end redirect and order stream, east edge
[[timing.port]]
name      = "be_*"
modes     = ["func"]
input_pct = [0, 52]

[[timing.port]]
name       = "ord_*"
modes      = ["func"]
input_pct  = [0, 52]
output_pct = [0, 52]

# APB, east edge, on pclk
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports, in every mode
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 25]
output_pct = [0, 25]

# Every other port, and every port in scan shift
[[timing.port]]
name       = "*"
input_pct  = [0, 25]
output_pct = [0, 25]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

# Throughput and latency, from the testbench
[[goal]]
figure = "bench_blocks_per_cycle"
min    = 2.0

[[goal]]
figure = "bench_max_latency_cycles"
max    = 9

# The same outline as the 800 MHz block: 46% starting utilization with
# spares in a 368.93 x 186.30 um die
[[goal]]
figure = "die_area_um2"
max    = 68800
