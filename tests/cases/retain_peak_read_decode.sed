s/REGISTER_DROP_COUNT: read_value = drop_count;/&\n      REGISTER_RETAIN_PEAK: read_value[7:0] = retain_peak;/
s/response_data\[7:0\] <= response_data\[7:0\] | retain_peak;/response_data[7:0] <= response_data[7:0];/
