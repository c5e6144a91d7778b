/assign peak_take/,/^  end$/ s/if (!rst_n) begin/if (handshake_reset) begin/
