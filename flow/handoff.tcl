source flow/config.tcl

set handoff_dir $build_dir/handoff
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]

set_thread_count $thread_count
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# abstract, when no corner is named
if {$corner eq ""} {
  read_db $build_dir/final/mlw.odb
  write_abstract_lef $handoff_dir/mlw.lef
  exit
}

# timing view of one corner; with a second corner loaded, the fast view would get the slow clock-to-output
if {$corner ni {SS TT FF}} {
  error "HANDOFF_CORNER must be SS, TT or FF, not $corner"
}
foreach lib $::env(LIB_FILES) {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $build_dir/final/mlw.odb

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $build_dir/final/mlw.spef

write_timing_model -library_name mlw_$corner $handoff_dir/mlw_$corner.lib
