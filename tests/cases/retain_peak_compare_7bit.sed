s/retained_lines_q > retain_peak)/retained_lines_q[6:0] > retain_peak[6:0])/
