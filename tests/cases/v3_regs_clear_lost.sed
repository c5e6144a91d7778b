s/if (!rst_n || peak_clear) begin/if (!rst_n) begin/
