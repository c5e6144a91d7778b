s/retained_lines_q <= retained_lines;/retained_lines_q <= rst_n ? retained_lines : '0;/
