# ============================================================================
# d0_patch.sdc : arrival of the C0 nets at the D0 patch
# ============================================================================
# Times are from the clock edge at the registers, at the slow corner. The
# patch's gates are spares spread 20 to 60 um apart, so its inputs are given
# 500 ps, which leaves the flops' next state a few levels of logic. The
# acknowledgement's next state and the service gating must leave room for
# the C0 logic behind them, so they get output delays.
create_clock -name clk -period 1250 [get_ports clk]

set_input_delay 500 -clock clk [delete_from_list [all_inputs] [get_ports clk]]

set_output_delay 700 -clock clk [get_ports -quiet {service_block acknowledge_next}]
