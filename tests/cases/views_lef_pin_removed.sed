# ============================================================================
# views_lef_pin_removed.sed : abstract LEF without the c0_pkt_valid pin
# ============================================================================
/^  PIN c0_pkt_valid$/,/^  END c0_pkt_valid$/d
