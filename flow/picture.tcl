source flow/config.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $build_dir/$stage/mlw.def

# cells and macros without the grid and the signal routing
set hidden {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Layers/M8 Layers/M9} {
  lappend hidden -display_option [list $control false]
}
save_image -resolution 0.15 {*}$hidden [file normalize $build_dir/$stage/mlw.png]
