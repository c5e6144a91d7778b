[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 8
timeout 600

[engines]
smtbmc z3

[script]
read_slang --top mlw_regs_core -G NUM_QUEUES=9 mlw_sync.sv mlw_regs_core.sv drop_count.sv
prep -top mlw_regs_core

[files]
mlw_sync.sv
mlw_regs_core.sv
drop_count.sv
