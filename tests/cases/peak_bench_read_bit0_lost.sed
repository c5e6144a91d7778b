s/response_data\[7:0\] | retain_peak;/response_data[7:0] | {retain_peak[7:1], 1'b0};/
