set die_x1 $die_width
set die_y1 $die_height

proc bus {name msb lsb} {
  set bits {}
  if {$msb >= $lsb} {
    for {set i $msb} {$i >= $lsb} {incr i -1} { lappend bits "$name\[$i\]" }
  } else {
    for {set i $msb} {$i <= $lsb} {incr i} { lappend bits "$name\[$i\]" }
  }
  return $bits
}

# one pin after another along an edge, from a start in the given direction
proc place_row {names edge start step} {
  global die_x1 die_y1 pin_layer_horizontal pin_layer_vertical
  set position $start
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position];       set layer $pin_layer_horizontal }
      east  { set location [list $die_x1 $position]; set layer $pin_layer_horizontal }
      south { set location [list $position 0];       set layer $pin_layer_vertical }
      north { set location [list $position $die_y1]; set layer $pin_layer_vertical }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  return $position
}

set centre_x [expr {$die_x1 / 2.0}]
set centre_y [expr {$die_y1 / 2.0}]

# west: write-cache data above the clock, descriptor and commit report below
place_pin -pin_name core_clk -layer $pin_layer_horizontal -location [list 0 $centre_y] -force_to_die_boundary
place_row [bus wc_app_data 0 127] west [expr {$centre_y + 2 * $pin_pitch_west}] $pin_pitch_west
set west_lower [concat wc_app_valid wc_app_ready [bus wc_app_desc 63 0] wc_commit_valid [bus wc_commit_queue 3 0] [bus wc_commit_seq 31 0]]
place_row $west_lower west [expr {$centre_y - 2 * $pin_pitch_west}] -$pin_pitch_west

# north: AHB inputs west of the fabric clock, outputs east of it
place_pin -pin_name fabric_clk -layer $pin_layer_vertical -location [list $centre_x $die_y1] -force_to_die_boundary
set ahb_inputs [concat fabric_rst_n ahb_hsel [bus ahb_haddr 11 0] [bus ahb_htrans 1 0] ahb_hwrite [bus ahb_hsize 2 0] [bus ahb_hwdata 31 0] ahb_hready]
place_row $ahb_inputs north [expr {$centre_x - 2 * $pin_pitch_north}] -$pin_pitch_north
place_row [concat ahb_hreadyout ahb_hresp [bus ahb_hrdata 31 0]] north [expr {$centre_x + 2 * $pin_pitch_north}] $pin_pitch_north

# east, north to south in the PHY's lane order, each lane's clock in the middle of its group
set position [expr {$die_y1 - $east_top_margin}]
for {set lane 0} {$lane < 4} {incr lane} {
  set group [concat [bus tx${lane}_data 0 19] "tx_fclk\[$lane\]" [bus tx${lane}_data 20 39] tx${lane}_valid]
  set position [expr {[place_row $group east $position -$pin_pitch_east] - $lane_gap}]
}
for {set lane 0} {$lane < 2} {incr lane} {
  set group [concat [bus rx${lane}_data 0 9] "rx_fclk\[$lane\]" [bus rx${lane}_data 10 19] rx${lane}_valid]
  set position [expr {[place_row $group east $position -$pin_pitch_east] - $lane_gap}]
}
place_row phy_link_up east $position -$pin_pitch_east

# south: scan and the core reset, chain n's input and output side by side
set south [list core_rst_n scan_mode scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_step [expr {($die_x1 - 8.0) / [llength $south]}]
place_row $south south [expr {4.0 + $south_step / 2.0}] $south_step
