# ============================================================================
# bachata_ifu_875.toml : sign-off configuration of the 875 MHz grade
# ============================================================================
include = "signoff/bachata_ifu_875.limits.toml"
design  = "grade/design_875.json"

[vars]
results = "build/g875/flow/results"
layout  = "$results/final.def"

[files]
synth = "build/g875/synth/bachata_ifu.v"
def   = "$layout"
gds   = "$results/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func_875.sdc"]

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

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.flush", "u_apb.flushed"]
reason = "four-phase reset handshake: the core side's flush request and the APB side's answer"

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

# The grade's own run of its reset handshake, in its copy of the C0
# testbench (eco/d0_bench.patch). The design's bench already holds the
# twelve runs that sign-off allows, so the run stands here, where it counts
# for coverage and mutants outside a release run.
[[extra_bench]]
top      = "bachata_ifu_tb"
files    = ["build/g875/src/model/ifu_ref_model.sv", "build/g875/src/tb/bachata_ifu_tb.sv"]
plusargs = ["+test=reset_handshake +period_ns=1.142"]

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
