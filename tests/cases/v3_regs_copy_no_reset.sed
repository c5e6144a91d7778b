s/^      retained_lines_q <= '0;$/      retained_lines_q <= retained_lines;/
