s/^      retain_peak <= '0;$/      retain_peak <= rst_n ? retained_lines_q : '0;/
