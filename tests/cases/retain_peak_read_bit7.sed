s/response_data\[7:0\] <= response_data\[7:0\] | retain_peak;/response_data[6:0] <= response_data[6:0] | retain_peak[6:0];/
