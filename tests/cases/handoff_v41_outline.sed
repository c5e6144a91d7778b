# the outline 1 um taller
s/^  SIZE \([0-9.]*\) BY 272.7 ;/  SIZE \1 BY 273.7 ;/
