lassign $core_box core_x0 core_y0 core_x1 core_y1

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# instances of one macro type by path, indexed by their generate index
proc find_macros {master pattern} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[regexp $pattern [$inst getName] -> index]} {
      dict set found $index [$inst getName]
    }
  }
  return $found
}

# lower-left corner on the manufacturing grid, x on the site and M5 grid, y on the row and M4 grid
proc put_macro {name x y orientation} {
  place_macro -macro_name $name -location [list [snap $x 0.432] [snap $y 2.16]] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set retain [find_macros fakeram_256x128 {u_framer[./]gen_retain\\?\[(\d+)\\?\]\.u_retain_bank[./]u_macro$}]
set pack [find_macros fakeregfile_128x64 {gen_pack\\?\[(\d+)\\?\]\.u_pack_bank[./]u_macro$}]
set fifo [find_macros fakeregfile_64x64 {u_ingress[./]gen_fifo\\?\[(\d+)\\?\]\.u_fifo_bank[./]u_macro$}]
set flush [find_macros fakeram7_64x28 {u_commit[./]gen_flush\\?\[(\d+)\\?\]\.u_flush_bank[./]u_macro$}]
set desc [find_macros fakeram_32x46 {u_queue_table[./]gen_desc\\?\[(\d+)\\?\]\.u_desc_bank[./]u_macro$}]
foreach {kind count} [list retain $retain_banks pack 4 fifo 2 flush 2 desc 2] {
  if {[dict size [set $kind]] != $count} {
    error "floorplan: found [dict size [set $kind]] $kind banks, expected $count"
  }
}

set retain_width 16.72
set retain_height 84.0
set pack_width 8.36
set pack_height 33.6
set fifo_width 8.36
set fifo_height 28.0
set flush_width 14.63
set flush_height 6.0
set desc_width 6.08
set desc_height 11.2

# retain array; in each row the even banks' pairs hold the first stage of the even read mux in their
# channel and the odd banks' pairs that of the odd mux, and the band between the rows the final stages
proc gap_after {west east} {
  global retain_pair_channel retain_pair_gap
  if {$west in {MY R180} || $east ni {MY R180}} {
    return $retain_pair_channel
  }
  return $retain_pair_gap
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
set array_width 0.0
foreach row $retain_rows {
  set width [expr {[llength $row] / 2 * $retain_width}]
  foreach {bank west} [lrange $row 0 end-2] {- east} [lrange $row 2 end] {
    set width [expr {$width + [gap_after $west $east]}]
  }
  set array_width [expr {max($array_width, $width)}]
}
set array_height [expr {[llength $retain_rows] * $retain_height + ([llength $retain_rows] - 1) * $retain_row_gap}]
if {$retain_array_west eq ""} {
  set array_x0 [expr {($core_x0 + $core_x1 - $array_width) / 2.0}]
} else {
  set array_x0 [expr {$core_x0 + $retain_array_west}]
}
set array_y0 [expr {$core_y0 + $retain_south_share * ($core_y1 - $core_y0 - $array_height)}]

# each bank and row is placed on the grid at the set channel, gap or band from the one before, or further
set placed_banks {}
set y [snap $array_y0 2.16]
foreach row $retain_rows {
  set x [snap $array_x0 0.432]
  set previous ""
  foreach {bank orientation} $row {
    if {$previous ne ""} {
      set x [snap_up [expr {$x + $retain_width + [gap_after $previous $orientation]}] 0.432]
    }
    put_macro [dict get $retain $bank] $x $y $orientation
    lappend placed_banks $bank
    set previous $orientation
  }
  set y [snap_up [expr {$y + $retain_height + $retain_row_gap}] 2.16]
}
if {[lsort -integer $placed_banks] ne [lsort -integer [dict keys $retain]]} {
  error "floorplan: the retain rows place banks [lsort -integer $placed_banks], not each of [lsort -integer [dict keys $retain]] once"
}

# pack banks in a column west of the array, pins facing west to the packer
set pack_x [expr {$array_x0 - $pack_column_gap - $pack_width}]
set column_height [expr {4 * $pack_height + 3 * $pack_bank_gap}]
set pack_y0 [expr {$array_y0 + ($array_height - $column_height) / 2.0}]
for {set bank 0} {$bank < 4} {incr bank} {
  put_macro [dict get $pack $bank] $pack_x [expr {$pack_y0 + (3 - $bank) * ($pack_height + $pack_bank_gap)}] R0
}

# ingress FIFO banks at the west edge, centre height, pins facing east to the packer
set fifo_x [expr {$core_x0 + $ingress_edge_gap}]
set fifo_y0 [expr {($core_y0 + $core_y1) / 2.0 - $fifo_height - $ingress_bank_gap / 2.0}]
for {set bank 0} {$bank < 2} {incr bank} {
  put_macro [dict get $fifo $bank] $fifo_x [expr {$fifo_y0 + (1 - $bank) * ($fifo_height + $ingress_bank_gap)}] MY
}

# flush and descriptor banks in the south-east, pins facing east to the commit tracker and queue table
set flush_x [expr {$core_x1 - $flush_east_gap - $flush_width}]
set desc_x [expr {$flush_x - $desc_flush_gap - $desc_width}]
for {set bank 0} {$bank < 2} {incr bank} {
  put_macro [dict get $flush $bank] $flush_x [expr {$core_y0 + $south_group_y + $bank * ($flush_height + $small_bank_gap)}] MY
  put_macro [dict get $desc $bank] $desc_x [expr {$core_y0 + $south_group_y + $bank * ($desc_height + $small_bank_gap)}] MY
}
