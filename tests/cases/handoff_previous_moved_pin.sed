# tx3_valid one pin pitch (0.864 um) south, into the gap before RX0
/^  PIN tx3_valid$/,/^  END tx3_valid$/s/RECT  157.38 96.096 157.464 96.12 ;/RECT  157.38 95.232 157.464 95.256 ;/
