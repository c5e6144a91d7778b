# rx_fclk[1] on M3, which carries no pin of the layout
/^  PIN rx_fclk\[1\]$/,/^  END rx_fclk\[1\]$/s/LAYER M[0-9] ;/LAYER M3 ;/
