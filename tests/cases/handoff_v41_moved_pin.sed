# tx3_valid one pin pitch (0.864 um) south
/^  PIN tx3_valid$/,/^  END tx3_valid$/s/RECT  170.34 100.608 170.424 100.632 ;/RECT  170.34 99.744 170.424 99.768 ;/
