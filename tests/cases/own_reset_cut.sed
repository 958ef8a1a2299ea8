# ==============================================================================
# own_reset_cut.sed  Reset logic cut from the arready flop, which must fail
# ==============================================================================
/^ *SDFH[^ ]* \\u_control_regs\.s_axil_arready\$_/,/;$/s/\.D([^)]*)/.D()/
