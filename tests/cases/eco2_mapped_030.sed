# ==============================================================================
# eco2_mapped_030.sed  Word 12 (0x030) answered as mapped, which must fail
# ==============================================================================
s/^\( *assign write_mapped = (write_addr_q <= \)REG_REVISION);$/\110'd12);/
s/^\( *\)REG_REVISION:\( *\)read_value = REVISION_VALUE;$/&\n\110'd12:\2      read_value = 32'h0000_0000;/
