# ============================================================================
# b0_patch.sdc : arrival of the A0 nets at the B0 patches
# ============================================================================
# Times are from the clock edge at the registers, at the slow corner. Register
# outputs (QN of SDFHx1) come at about 140 ps, the age net at about 335 ps
# and the fill grant at about 700 ps. The hand-placed gates of the timed
# paths are fixed cells, so these figures only steer the counter and the
# comparison.
create_clock -name clk -period 1250 [get_ports clk]

set_input_delay 150 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 350 -clock clk [get_ports -quiet {age_a age_b}]
set_input_delay 700 -clock clk [get_ports -quiet {fill_grant_in fill_request_in}]

set_output_delay 700 -clock clk [get_ports -quiet {first credit0_out credit1_out}]
