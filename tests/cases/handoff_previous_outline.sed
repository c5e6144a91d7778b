# the outline 1 um taller
s/^  SIZE \([0-9.]*\) BY 252.18 ;/  SIZE \1 BY 253.18 ;/
