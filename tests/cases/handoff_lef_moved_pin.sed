# tx_fclk[0] moved to the die's lower left corner
/^  PIN tx_fclk\[0\]$/,/^  END tx_fclk\[0\]$/s/RECT .*;/RECT  0 0 0.084 0.024 ;/
