source flow/config.tcl
source flow/corners.tcl
source flow/clock_tree_helpers.tcl

read_db $build_dir/eco/mlw.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
flow_constraints
source flow/rc.tcl

# every row filled, taps kept
set stage_dir $build_dir/final
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $filler_cells
global_connect
check_placement -verbose

# the database and DEF are written before extraction, which drops the router's patches
write_db $stage_dir/mlw.odb
write_def $stage_dir/mlw.def
write_verilog $stage_dir/mlw.v

# the kit has one set of extraction rules, so both corners read the same parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/mlw.spef
foreach corner {ss ff} {
  read_spef -corner $corner $stage_dir/mlw.spef
}
source flow/report_units.tcl
report_worst_slack -min -digits 1
