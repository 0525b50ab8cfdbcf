# ============================================================================
# xcheck_bp_kill_valid_hold.sed : bp_kill_valid register holds its start value
# ============================================================================
/u_redirect\.bp_kill_valid\$_DFF/,/)\s*;/s/\.D([^)]*)/.D(bp_kill_valid)/
