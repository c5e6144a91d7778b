/REGISTER_RETAIN_PEAK: read_value\[7:0\] = retain_peak;/d
s/^  logic \[7:0\]  retain_peak;$/&\n  logic        peak_read;/
s/^  \/\/ handshake and response$/  always_ff @(posedge clk) begin\n    peak_read <= state == STATE_DECODE \&\& access_register == REGISTER_RETAIN_PEAK;\n  end\n\n&/
s/^      response_data <= desc_access_rdata;$/&\n    end else if (peak_read) begin\n      response_data[7:0] <= response_data[7:0] | retain_peak;/
