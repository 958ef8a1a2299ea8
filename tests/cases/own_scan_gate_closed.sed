# ==============================================================================
# own_scan_gate_closed.sed  Bank clock gates that test_mode does not open,
# which must fail the macro clock count of the shift check
# ==============================================================================
/^ *ICG[^ ]* \\g_bank\[[0-7]\]\.u_bank\.u_gate\.u_icg /,/;$/s/\.SE([^)]*)/.SE(1'b0)/
