# ============================================================================
# func_875.sdc : functional mode constraints of the 875 MHz grade
# ============================================================================
# Times in ps, loads in fF. The grade runs the core clock at 875 MHz; the
# APB clock, uncertainties, derates and port environment are those of the
# 800 MHz block (specification, section 11). Each core-clock port budget
# is the share of the cycle that it had at 800 MHz, since the neighbouring
# units move to the same clock.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clk_period  1142
set pclk_period 10000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Derates: 5% on-chip variation, 10% on the SRAMs, whose views are typical
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Test controls: no scan shift, clock gates follow their enables
# ----------------------------------------------------------------------------
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load         10                                [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, as shares of the core cycle, from the mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

proc budget {reference direction delay patterns} {
    set ports [get_ports -filter "direction == $direction" $patterns]
    set_${direction}_delay {*}$reference -max $delay $ports
    set_${direction}_delay {*}$reference -min 0      $ports
}

# Share of the core cycle, in ps. The flow sources this file inside a
# procedure, so the period is passed, not read as a global.
proc cycle_share {percent period} { expr {$percent * $period / 100.0} }

# Predictor, TLB and decode clusters in: 40% (456.8 ps)
budget $outside     input   [cycle_share 40 $clk_period]  {bp_* itlb_* c0_* c1_*}
# L2 in and out: 44% (502.5 ps)
budget $outside     input   [cycle_share 44 $clk_period]  {l2_*}
budget $outside     output  [cycle_share 44 $clk_period]  {l2_*}
# Back end and order stream: 52% (593.8 ps)
budget $outside     input   [cycle_share 52 $clk_period]  {be_* ord_*}
budget $outside     output  [cycle_share 52 $clk_period]  {ord_*}
# Packets to the decode clusters: 36% (411.1 ps)
budget $outside     output  [cycle_share 36 $clk_period]  {c0_* c1_*}
# Predictor kill and ready: 40% (456.8 ps)
budget $outside     output  [cycle_share 40 $clk_period]  {bp_*}

# APB, 4 ns as at 800 MHz
budget $apb_outside input   4000 {apb_*}
budget $apb_outside output  4000 {apb_*}

# Test ports, a quarter of the period of their chain's clock
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_scan_in  "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
budget $outside     input   [cycle_share 25 $clk_period]            [concat test_mode scan_en $clk_scan_in]
budget $outside     output  [cycle_share 25 $clk_period]            $clk_scan_out
budget $apb_outside input   [expr {0.25 * $pclk_period}] {scan_in[15]}
budget $apb_outside output  [expr {0.25 * $pclk_period}] {scan_out[15]}

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# Mode bits, counter snapshots, the ARBITRATION bits and their toggle
# handshakes cross between clk and pclk through two-flop synchronizers.
# Each direction is bounded to one core period, and hold is not checked on
# these synchronized paths.
set_max_delay  $clk_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
# APB to core bound, for the request toggle and the command it qualifies
set_max_delay  $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check from clk into pclk synchronizers
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
# No hold check from pclk into clk synchronizers
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n and presetn are asynchronous and each enters the two-flop
# synchronizer of its own domain. Each pin is bounded to one core period
# without a hold check.
set_max_delay  $clk_period -ignore_clock_latency -from [get_ports rst_n]
# APB reset pin bounded like the core reset
set_max_delay  $clk_period -ignore_clock_latency -from [get_ports presetn]
# No hold check from the core reset pin
set_false_path -hold -from [get_ports rst_n]
# No hold check from the APB reset pin
set_false_path -hold -from [get_ports presetn]
