s/response_data\[7:0\] <= response_data\[7:0\] | retain_peak;/response_data[15:0] <= response_data[15:0] | {retained_lines, retain_peak};/
