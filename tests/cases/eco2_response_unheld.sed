# ==============================================================================
# eco2_response_unheld.sed  bresp taken while bvalid waits, which must fail
# ==============================================================================
s/^\( *end else if (s_axil_awready\)) begin$/\1 | s_axil_bvalid) begin/
