# ==============================================================================
# own_spares_used_b_low.sed  Used spare NAND2 input B back on its tie-low
# ==============================================================================
/^ *NAND2x1_ASAP7_75t_L spare_g00_nand0 /,/;$/s/\.B(spare_g00_hi)/.B(spare_g00_lo)/
