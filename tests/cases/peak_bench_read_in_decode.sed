/REGISTER_CONFIG: read_value\[7:0\]/a\      REGISTER_RETAIN_PEAK: read_value[7:0] = retain_peak;
s/end else if (peak_read) begin/end else if (1'b0) begin/
