s/^      retain_peak <= '0;$/      retain_peak <= rst_n ? retained_lines : '0;/
