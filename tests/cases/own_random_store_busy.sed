# ==============================================================================
# own_random_store_busy.sed  Header write that leaves its buffer free
# ==============================================================================
/^ *if (hdr_we) begin$/,/^ *end$/s/buffer_busy\[write_buffer\] <= 1'b1;/buffer_busy[write_buffer] <= 1'b0;/
