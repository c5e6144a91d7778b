[options]
mode prove
depth 8
timeout 1800

[engines]
smtbmc z3

[script]
read_rtlil copies.il
read_verilog -formal -sv miter.sv
prep -top mlw_miter
flatten
opt -noff -keepdc

[files]
../copies.il
miter.sv
