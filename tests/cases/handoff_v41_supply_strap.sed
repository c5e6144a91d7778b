# the westernmost VSS strap on M9 ends 10 um short of the north edge
/^  PIN VSS$/,/^  END VSS$/s/RECT  1.63 1.071 3.23 271.629 ;/RECT  1.63 1.071 3.23 261.629 ;/
