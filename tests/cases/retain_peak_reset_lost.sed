/^      retain_peak <= '0;$/d
