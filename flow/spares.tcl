# spare clusters, shared out over a grid of tiles by the placed logic in each
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set tile_width [expr {double([$core dx]) / $spare_tile_columns}]
set tile_height [expr {double([$core dy]) / $spare_tile_rows}]
set tile_count [expr {$spare_tile_columns * $spare_tile_rows}]

for {set tile 0} {$tile < $tile_count} {incr tile} {
  set cells($tile) 0
  set sum_x($tile) 0.0
  set sum_y($tile) 0.0
}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {min($spare_tile_columns - 1, int(($x - $core_x0) / $tile_width))}]
  set row [expr {min($spare_tile_rows - 1, int(($y - $core_y0) / $tile_height))}]
  set tile [expr {$row * $spare_tile_columns + $column}]
  incr cells($tile)
  set sum_x($tile) [expr {$sum_x($tile) + $x}]
  set sum_y($tile) [expr {$sum_y($tile) + $y}]
  incr total
}

# largest remainder
set assigned 0
set remainders {}
for {set tile 0} {$tile < $tile_count} {incr tile} {
  set share [expr {double($spare_clusters) * $cells($tile) / $total}]
  set clusters($tile) [expr {int($share)}]
  incr assigned $clusters($tile)
  lappend remainders [list $tile [expr {$share - int($share)}]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$spare_clusters - $assigned - 1}]] {
  incr clusters([lindex $entry 0])
}

# a spot on a macro or its halo moves to the nearest edge of that keep-out, so that the cluster
# is legalized beside it rather than wherever the placer finds room
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round(($macro_halo + 2.0) * $dbu)}]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc clear_of_macros {x y} {
  foreach box $::keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  list $x $y
}

set tie_low_master [[ord::get_db] findMaster $spare_tie_low]
set clock_net [[$block findBTerm core_clk] getNet]
set cluster 0
set created 0
for {set tile 0} {$tile < $tile_count} {incr tile} {
  for {set index 0} {$index < $clusters($tile)} {incr index} {
    # several clusters of one tile stand side by side along the row through the logic's centre
    set x [expr {$sum_x($tile) / $cells($tile) + ($index - ($clusters($tile) - 1) / 2.0) * $spare_cluster_pitch * $dbu}]
    set y [expr {$sum_y($tile) / $cells($tile)}]
    set x [expr {round(max($core_x0, min([$core xMax] - 10 * $dbu, $x)))}]
    set y [expr {round($y)}]
    lassign [clear_of_macros $x $y] x y

    set tie [odb::dbInst_create $block $tie_low_master "spare_${cluster}_tie_low"]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block "spare_${cluster}_low"]
    [$tie findITerm L] connect $tie_net
    incr created

    set held [list $tie]
    set number 0
    foreach {master_name count} $spare_cluster_cells {
      set master [[ord::get_db] findMaster $master_name]
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $master "spare_${cluster}_$number"]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set sequential [string match DFF* $master_name]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          if {$sequential && [[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $tie_net
          }
        }

        # spare flops stay free: the tree builder stops on a dont_touch sink
        if {!$sequential} {
          lappend held $inst
        }
        incr number
        incr created
      }
    }
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    incr cluster
  }
}
puts "spare cells: $created in $cluster clusters over $tile_count tiles"

# supplies of the new cells
global_connect
