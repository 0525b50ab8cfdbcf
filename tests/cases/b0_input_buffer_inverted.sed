# ============================================================================
# b0_input_buffer_inverted.sed : first input buffer of the netlist inverted
# ============================================================================
0,/^\( *\)BUFx2_ASAP7_75t_R input\([0-9]*\) /s//\1INVx2_ASAP7_75t_R input\2 /
