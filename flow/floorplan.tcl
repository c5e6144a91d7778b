source flow/config.tcl
source flow/setup.tcl

read_verilog $build_dir/synth/mlw.v
link_design $design
read_sdc $::env(SDC_FILE)
source flow/rc.tcl

set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]

# cell area of the scan-inserted netlist: every flop counted as its scan twin
set swap_map [dict create {*}$scan_swap]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($db_units * $db_units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^([A-Z]+x[0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> base suffix] && [dict exists $swap_map $base]} {
    set twin [[ord::get_db] findMaster [dict get $swap_map $base]$suffix]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($db_units * $db_units)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# die 1.6 times as tall as wide, core inset by the margin
if {[llength $die_size] == 2} {
  lassign $die_size die_width die_height
} else {
  set core_needed [expr {($cell_area + $macro_area) / $core_utilization}]
  set a $aspect_ratio
  set m [expr {2.0 * $core_margin}]
  set die_width [expr {(($a + 1.0) * $m + sqrt(pow(($a + 1.0) * $m, 2) - 4.0 * $a * ($m * $m - $core_needed))) / (2.0 * $a)}]
  set die_width [expr {ceil($die_width / 0.216) * 0.216}]
  set die_height [expr {ceil($die_width * $aspect_ratio / 0.27) * 0.27}]
}
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site
source $platform_dir/openRoad/make_tracks.tcl

set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
puts [format "floorplan: die %.3f x %.3f um, core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $die_width $die_height $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# the start utilization travels with the database for the floorplan check
odb::dbDoubleProperty_create $block start_utilization [expr {($cell_area + $macro_area) / $core_area}]

source flow/macros.tcl
source flow/pins.tcl

# taps and row cut-outs around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

source flow/power_grid.tcl
source flow/scan_swap.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

write_db $build_dir/floorplan/mlw.odb
write_def $build_dir/floorplan/mlw.def
write_verilog $build_dir/floorplan/mlw.v
report_design_area
