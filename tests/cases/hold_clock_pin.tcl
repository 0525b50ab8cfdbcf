# ============================================================================
# hold_clock_pin.tcl : a hold buffer driving a register clock pin
# ============================================================================
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram7_256x34} { read_lef $platform/lef/$macro.lef }
read_def $::env(HOLD_DAMAGE_IN)

# The first hold buffer that feeds a scan input
set block [ord::get_db_block]
set register ""
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set register [$iterm getInst]; break }
    }
    if {$register ne ""} break
}
if {$register eq ""} { error "no hold buffer feeds a scan input" }

# Its register's clock pin joins the hold buffer's net
set clock [$register findITerm CLK]
$clock disconnect
$clock connect $net
puts "Damage: [$register getName]/CLK on [$net getName], driven by [$inst getName]"
write_def $::env(HOLD_DAMAGE_OUT)
