# ============================================================================
# bachata_ifu_d0.toml : sign-off configuration of the D0 stepping
# ============================================================================
include = "signoff/bachata_ifu.limits.toml"
design  = "eco/design_d0.json"

[vars]
results = "build/d0/flow/results"
layout  = "$results/final.def"

[files]
synth = "build/d0/synth/bachata_ifu.v"
def   = "$layout"
gds   = "$results/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each into the two-flop chain of its own domain"

[[crossing]]
scheme = "reset"
from   = ["u_rst_sync_core.stage2", "u_rst_sync_apb.stage2"]
reason = "each domain's synchronized reset is synchronized again into the other domain, for the handshake flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_apb.acknowledge"]
reason = "toggle handshake between the APB slave and the core-domain registers"

# The handshake's registers are spare flops that keep their spare names in
# the final netlist: u_apb.flush is spare_26_SDFHx1_1 and u_apb.flushed is
# spare_99_SDFHx1_1 (the D0 stage's record spares.txt)
[[crossing]]
scheme = "synchroniser"
from   = ["spare_26_SDFHx1_1", "spare_99_SDFHx1_1"]
reason = "four-phase reset handshake: the core side's flush request (u_apb.flush) and the APB side's answer (u_apb.flushed)"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.held_write", "u_apb.held_data", "u_apb.held_register"]
reason = "APB command held in pclk until the request toggle has passed u_apb.u_sync_request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.core_read_data"]
reason = "read data held in clk until the acknowledge toggle has passed u_apb.u_sync_acknowledge"

[[allow]]
what   = "unread_input"
names  = ["bp_start_addr", "apb_paddr", "apb_pwdata"]
reason = "bp_start_addr[47:12] is the virtual page, replaced by itlb_frame; apb_paddr[1:0] is ignored; MODE takes apb_pwdata bits 3:0 and ARBITRATION bits 1:0"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

# D0's own run of its reset handshake, in its copy of the C0 testbench
# (eco/d0_bench.patch). The design's bench already holds the twelve runs
# that sign-off allows, so the run stands here, where it counts for
# coverage and mutants outside a release run.
[[extra_bench]]
top      = "bachata_ifu_tb"
files    = ["build/d0/src/model/ifu_ref_model.sv", "build/d0/src/tb/bachata_ifu_tb.sv"]
plusargs = ["+test=reset_handshake +period_ns=1.25"]

# Fill priority, from the arbitration run with both bits at their reset
# value: the largest FILL_WAIT rise between two beat writes, and the packet
# cycles that a ready cluster loses to a line's first and to its second beat
# written ahead of a stream
[[goal]]
figure = "bench_fill_wait_max_cycles"
max    = 4

[[goal]]
figure = "bench_fill_loss_first_beat_cycles"
max    = 1

[[goal]]
figure = "bench_fill_loss_second_beat_cycles"
max    = 3

# D0 is a metal-only change on the routed C0 block, which goes back to A0
# through B0, so the comparison is taken against A0's final layout
# The four pclk registers of the handshake are spare flops whose clock pins
# were moved by metal from their clk leaves to pclk leaves (run record
# runs/d0_eco.rst), so the clock tree's sinks change for them alone
[frozen]
start  = "build/flow/results/final.def"
keep   = ["ports", "base_layers", "placement", "pins", "outline", "clock_tree"]
except = ["spare_34_SDFHx1_1", "spare_92_SDFHx1_1", "spare_96_SDFHx1_1", "spare_99_SDFHx1_1"]
reason = "D0 is a metal-only respin of C0 on A0: spare cells are connected by metal alone, and four spare flops move from clk leaves to pclk leaves"
