set out $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)

# slow corner, LVT first so that flops and clock buffers come from it, macros last
read_liberty -dont_use $::env(DONT_USE_CELLS) $::env(LIB_FILES)
read_lef $::env(LEF_FILES)

# registers stay as written for the equivalence and RTL checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# the framer's retain tag array is built from flops
set_memory_limit 8192

read_rtl -top mlw -parameter NUM_QUEUES=$::env(NUM_QUEUES) $::env(RTL_FILES)
link_design

# the forwarding inverters and the instantiated clock gates stay by name
set_dont_touch [get_cells -hierarchical {*u_clk_fwd.u_inv}]
set_dont_touch [get_cells -hierarchical {*u_icg}]

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt
write_netlist $out/mlw.v
