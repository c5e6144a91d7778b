set_thread_count $thread_count

# slow corner for setup, fast for hold; the macro views are typical and serve both
define_corners ss ff
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty -corner ss $lib
  read_liberty -corner ff [string map {_SS_ _FF_} $lib]
}
