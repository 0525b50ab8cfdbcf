# Bachata-IFU sign-off limits, from the specification
kind = "block"
kit  = "asap7"

# Planned size: twice the 23,279 cells synthesized at the RTL freeze, since
# no delivery depth from 3 to 6 came near the 50,000-cell estimate
cells = 47000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x34 = 1.5

# Clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.25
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

# Predictor and TLB, north edge
[[timing.port]]
name      = "bp_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = "itlb_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]

# Decode clusters, south edge
[[timing.port]]
name      = "c0_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "c1_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.45]

# L2 miss requests and fills, west edge
[[timing.port]]
name      = "l2_*"
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

# Back-end redirect and order stream, east edge
[[timing.port]]
name      = "be_*"
modes     = ["func"]
input_ns  = [0.0, 0.65]

[[timing.port]]
name      = "ord_*"
modes     = ["func"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]

# APB, east edge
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

# Outline at the RTL freeze: 46% starting utilization with spares gives a
# 368.93 x 186.30 um die; the next width step of the grid would exceed this
[[goal]]
figure = "die_area_um2"
max    = 68800
