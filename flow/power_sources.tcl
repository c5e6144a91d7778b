source flow/config.tcl
source flow/setup.tcl

read_db $build_dir/floorplan/mlw.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# bump sites: each rail on a 50 um square pitch, the two rails' columns 25 um apart,
# the array centred on the die, with every site at least the clearance inside it
set bump_pitch 50.0
set edge_clearance 2.5
proc sites {length pitch} {
  set count [expr {int(floor(($length - 2.0 * $::edge_clearance) / $pitch)) + 1}]
  set first [expr {($length - ($count - 1) * $pitch) / 2.0}]
  set values {}
  for {set i 0} {$i < $count} {incr i} {
    lappend values [expr {$first + $i * $pitch}]
  }
  return $values
}
set rows [sites $die_height $bump_pitch]
set columns [sites $die_width [expr {$bump_pitch / 2.0}]]

# centre lines of a net's straps on one layer
proc strap_centres {net_name layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {$layer_name eq "M9"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      } else {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
  lsort -real -unique $centres
}

proc nearest {values target} {
  lindex [lsort -real -index 0 [lmap value $values {list [expr {abs($value - $target)}] $value}]] 0 1
}

# each feed point sits where an M9 strap of its rail crosses an M8 strap of the same rail
foreach net {VDD VSS} parity {0 1} {
  set m9 [strap_centres $net M9]
  set m8 [strap_centres $net M8]
  set lines {}
  set index 0
  foreach x $columns {
    if {$index % 2 == $parity} {
      set points [lmap y $rows {format {["M9", %.3f, %.3f]} [nearest $m9 $x] [nearest $m8 $y]}]
      lappend lines "  [join $points {, }],"
    }
    incr index
  }
  puts "sources.$net = \["
  puts [join $lines "\n"]
  puts "\]"
}
