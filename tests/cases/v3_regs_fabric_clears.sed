s/if (!rst_n || peak_clear) begin/if (handshake_reset || peak_clear) begin/
