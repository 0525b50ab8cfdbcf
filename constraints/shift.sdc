# ============================================================================
# shift.sdc : scan shift mode constraints of bachata_ifu
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clk_period  10000
set pclk_period 10000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they take 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Scan enable is held high for the whole shift, so every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high in shift, so every clock gate is open and each chain shifts.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load         10                                [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

proc budget {reference direction delay patterns} {
    set ports [get_ports -filter "direction == $direction" $patterns]
    set_${direction}_delay {*}$reference -max $delay $ports
    set_${direction}_delay {*}$reference -min 0      $ports
}

# Every port takes a quarter of the period of its clock in shift
set clk_quarter  [expr {0.25 * $clk_period}]
set pclk_quarter [expr {0.25 * $pclk_period}]

set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_scan_in  "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}

# Core clock interfaces and chains 0 to 14
budget $outside     input   $clk_quarter   [concat bp_* itlb_* c0_* c1_* l2_* be_* ord_* test_mode scan_en $clk_scan_in]
budget $outside     output  $clk_quarter   [concat bp_* c0_* c1_* l2_* ord_* $clk_scan_out]

# APB and chain 15
budget $apb_outside input   $pclk_quarter  {apb_* scan_in[15]}
budget $apb_outside output  $pclk_quarter  {apb_* scan_out[15]}

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# Mode bits, counter snapshots and their toggle handshakes cross between clk
# and pclk through two-flop synchronizers. Each direction is bounded to one
# core period, and hold is not checked on these synchronized paths.
set_max_delay  1250 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
# APB to core bound, for the request toggle and the command it qualifies
set_max_delay  1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check from clk into pclk synchronizers
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
# No hold check from pclk into clk synchronizers
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n and presetn are asynchronous and each enters the two-flop synchronizer
# of its own domain. Each pin is bounded to one core period without a hold check.
set_max_delay  1250 -ignore_clock_latency -from [get_ports rst_n]
# APB reset pin bounded like the core reset
set_max_delay  1250 -ignore_clock_latency -from [get_ports presetn]
# No hold check from the core reset pin
set_false_path -hold -from [get_ports rst_n]
# No hold check from the APB reset pin
set_false_path -hold -from [get_ports presetn]
