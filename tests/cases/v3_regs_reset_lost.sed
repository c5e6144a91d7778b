s/if (!rst_n || peak_clear) begin/if (peak_clear) begin/
