# ============================================================================
# views_sdc_scan_out_moved.sed : shift constraints, scan_out[3] moved, sourced
# ============================================================================
/^set_output_delay .* -max .*\[get_ports {scan_out\[3\]}\]$/s/^set_output_delay [0-9.]*/set_output_delay 2600.000/
/^current_design /a\
source /opt/signoff/sdc.tcl
