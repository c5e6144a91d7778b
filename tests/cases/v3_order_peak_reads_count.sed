s/REGISTER_RETAIN_PEAK: read_value\[7:0\] = retain_peak;/REGISTER_RETAIN_PEAK: read_value[7:0] = retained_lines_q;/
