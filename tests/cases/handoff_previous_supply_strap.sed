# the easternmost VSS strap on M9 ends 10 um short of the north edge
/^  PIN VSS$/,/^  END VSS$/s/RECT  152.83 1.071 154.43 251.63 ;/RECT  152.83 1.071 154.43 241.63 ;/
