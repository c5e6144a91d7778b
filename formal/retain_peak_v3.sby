[tasks]
prove
cover
reset

[options]
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 8
reset: mode bmc
reset: depth 10
timeout 600

[engines]
smtbmc z3

[script]
~reset: read_slang --top mlw_regs_core -G NUM_QUEUES=9 mlw_sync.sv mlw_regs_core.sv retain_peak_v3.sv
reset: read_slang --top mlw_regs_core -G NUM_QUEUES=9 -D RETAIN_PEAK_FROM_RESET mlw_sync.sv mlw_regs_core.sv retain_peak_v3.sv
prep -top mlw_regs_core

[files]
mlw_sync.sv
mlw_regs_core.sv
retain_peak_v3.sv
