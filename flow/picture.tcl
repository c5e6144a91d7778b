source flow/config.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# a layout whose only signal wires are an ECO's can stand in, to show where the ECO lies
set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/$stage/mlw.def"}]
read_def $def

# cells and macros without the grid and the signal routing
set hidden_nets {Nets/Power Nets/Ground Nets/Signal Nets/Clock}
if {[info exists ::env(PICTURE_DEF)]} {
  set hidden_nets {Nets/Power Nets/Ground Nets/Clock}
}
set hidden {}
foreach control [concat $hidden_nets {Layers/M8 Layers/M9}] {
  lappend hidden -display_option [list $control false]
}
save_image -resolution 0.15 {*}$hidden [file normalize $build_dir/$stage/mlw.png]
