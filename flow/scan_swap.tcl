# every flop with a scan twin becomes it, under the same name and nets; SE joins scan_en,
# and SI waits for the chains, which are stitched after the first global placement
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^([A-Z]+x[0-9]+)(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> base suffix]} {
    continue
  }
  if {![dict exists $swap_map $base]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }

  # the twins have other pins than the plain flops, so the cell is made anew
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [dict get $swap_map $base]$suffix
  foreach pattern $tx_launch_flops {
    if {[string match $pattern $name]} {
      set twin $tx_launch_master
    }
  }
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}
global_connect
puts "scan swap: $swapped flops"
