set mode $::env(MODE)
set sdc_file [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/mlw_$mode.sdc"}]
set layout $::env(LAYOUT)
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "FAIL exceptions.$::mode: $text"
}

# layout and views, slow corner
foreach file [list $sdc_file $layout/mlw.odb $layout/mlw.spef] {
  if {![file readable $file]} {
    fail "cannot read $file"
    exit 1
  }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $layout/mlw.odb

# the SDC's own lines, each command with the word that starts it, bodies of loops included
set path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
set other_exceptions {set_case_analysis set_disable_timing set_clock_groups set_data_check}
set plain_commands {source set foreach for if create_clock create_generated_clock set_clock_uncertainty
                    set_propagated_clock set_timing_derate set_driving_cell set_load set_input_delay set_output_delay
                    set_max_transition}

proc braced_words {command} {
  set words {}
  set depth 0
  set length [string length $command]
  for {set index 0} {$index < $length} {incr index} {
    set char [string index $command $index]
    if {$char eq "\\"} {
      incr index
    } elseif {$char eq "\{"} {
      if {$depth == 0} {
        set start $index
      }
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        lappend words [list $start $index]
      }
    }
  }
  return $words
}

proc script_commands {text first_line} {
  set found {}
  set lines [split $text "\n"]
  set count [llength $lines]
  set index 0
  while {$index < $count} {
    set start $index
    set command [lindex $lines $index]
    incr index
    set trimmed [string trim $command]
    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
      continue
    }
    while {![info complete "$command\n"] && $index < $count} {
      append command "\n" [lindex $lines $index]
      incr index
    }
    set line [expr {$first_line + $start}]
    if {![info complete "$command\n"] || ![regexp {^\s*([A-Za-z_:][A-Za-z0-9_:]*)} $command -> word]} {
      lappend found [list $line ""]
      continue
    }
    lappend found [list $line $word]

    # loop and branch bodies are braced words, read as scripts of their own
    set spans [braced_words $command]
    switch $word {
      foreach - for - while {
        set bodies [lrange $spans end end]
      }
      if {
        set bodies {}
        for {set span 1} {$span < [llength $spans]} {incr span 2} {
          lappend bodies [lindex $spans $span]
        }
        if {[llength $spans] % 2} {
          lappend bodies [lindex $spans end]
        }
      }
      default {
        set bodies {}
      }
    }
    foreach span $bodies {
      lassign $span open close
      set offset [regexp -all "\n" [string range $command 0 $open]]
      lappend found {*}[script_commands [string range $command $open+1 $close-1] [expr {$line + $offset}]]
    }
  }
  return $found
}

set handle [open $sdc_file]
set sdc_text [read $handle]
close $handle
set listed [dict create]
set sourced {}
foreach entry [script_commands $sdc_text 1] {
  lassign $entry line word
  if {$word in $path_commands || $word in $other_exceptions} {
    dict set listed $line $word
  } elseif {$word eq "source"} {
    regexp -line "^\\s*source\\s+(\\S+)" [lindex [split $sdc_text "\n"] $line-1] -> path
    lappend sourced $path
  } elseif {$word ni $plain_commands} {
    fail "unparsed line $sdc_file:$line"
  }
}

# files the SDC sources hold no exception of their own, or they are counted as well
foreach path $sourced {
  if {[catch {open $path} handle]} {
    fail "cannot read $path, which $sdc_file sources"
    continue
  }
  set text [read $handle]
  close $handle
  set words [regexp -all -inline -line "^\\s*([join [concat $path_commands $other_exceptions] |])\\M" $text]
  puts [format "sourced %s: %d exception commands" $path [expr {[llength $words] / 2}]]
}

# every exception is recorded with the line that ran it; path exceptions are not applied,
# so that the paths they cover stay visible, while case analysis is applied as the mode has it
set recorded {}
foreach command [concat $path_commands $other_exceptions] {
  rename $command ::exceptions_$command
  proc $command {args} [string map [list COMMAND $command] {
    set frame [info frame -1]
    set file [expr {[dict exists $frame file] ? [dict get $frame file] : "?"}]
    set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
    lappend ::recorded [list COMMAND $file $line $args]
    if {"COMMAND" eq "set_case_analysis"} {
      ::exceptions_COMMAND {*}$args
    }
  }]
}

set ::clock_tree_built 1
if {[catch {source $sdc_file} message]} {
  fail "$sdc_file stops: $message"
  exit 1
}
read_spef $layout/mlw.spef

proc names {objects} {
  set names {}
  foreach object $objects {
    if {[catch {get_full_name $object} name]} {
      set name [get_name $object]
    }
    lappend names $name
  }
  return $names
}

proc describe {objects} {
  set names [names $objects]
  if {[llength $names] <= 2} {
    return [join $names ", "]
  }
  return "[lindex $names 0] and [expr {[llength $names] - 1}] more"
}

# path exception arguments as find_timing_paths takes them, and the sides they act on
proc path_query {command arguments} {
  set query {}
  set sides {}
  set text {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -rise_from - -fall_from - -through - -rise_through - -fall_through - -to - -rise_to - -fall_to {
        incr index
        set objects [lindex $arguments $index]
        lappend query $word $objects
        lappend text "$word [describe $objects]"
      }
      -setup {
        lappend sides max
      }
      -hold {
        lappend sides min
      }
      -comment {
        incr index
      }
      -ignore_clock_latency - -reset_path - -start - -end - -rise - -fall {
      }
      default {
        if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
          error "$command: option $word has no counting rule"
        }
        set text [linsert $text 0 $word]
      }
    }
  }
  if {$command eq "set_max_delay"} {
    set sides max
  } elseif {$command eq "set_min_delay"} {
    set sides min
  } elseif {![llength $sides]} {
    set sides [expr {$command eq "set_multicycle_path" ? "max" : "max min"}]
  }
  list $query $sides [join $text " "]
}

proc path_ends {query side} {
  find_timing_paths {*}$query -path_delay $side -unconstrained -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint
}

# pins that a held port reaches through buffers and inverters, by library pin
proc held_pins {port} {
  set kinds [dict create]
  set nets [get_nets -quiet -of_objects [get_ports $port]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        dict incr kinds "[get_property $lib_cell name]/[get_property $pin lib_pin_name]"
      }
    }
  }
  return $kinds
}

proc kind_text {kinds} {
  set parts {}
  foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
    lappend parts "$kind $count"
  }
  join $parts ", "
}

# one row for each time an exception command ran
puts [format "%-22s %-20s %-5s %9s  %s" "line" "command" "side" "endpoints" "covers, and endpoints by pin"]
set line_ends [dict create]
set union [dict create]
set ran [dict create]
foreach record $recorded {
  lassign $record command file line arguments
  set where "[file tail $file]:$line"
  dict set ran $where 1
  if {$file ne [file normalize $sdc_file] && [file tail $file] ne [file tail $sdc_file]} {
    puts "note: $command ran from $where, outside $sdc_file"
  }
  if {$command eq "set_case_analysis"} {
    lassign $arguments value ports
    set kinds {}
    set total 0
    foreach port [names $ports] {
      set found [held_pins $port]
      dict for {kind count} $found {
        dict incr kinds $kind $count
        incr total $count
      }
    }
    puts [format "%-22s %-20s %-5s %9d  %s = %s: %s" $where $command "-" $total [describe $ports] $value [kind_text $kinds]]
    if {$total == 0} {
      fail "$where $command holds no pin"
    }
    continue
  }
  if {$command ni $::path_commands} {
    fail "$where $command has no counting rule"
    continue
  }
  if {[catch {path_query $command $arguments} parsed]} {
    fail "$where $parsed"
    continue
  }
  lassign $parsed query sides text
  foreach side $sides {
    set ends [dict create]
    set kinds [dict create]
    foreach end [path_ends $query $side] {
      set pin [$end pin]
      set name [get_full_name $pin]
      if {[dict exists $ends $name]} {
        continue
      }
      dict set ends $name 1
      if {[$pin is_top_level_port]} {
        dict incr kinds port
      } else {
        dict incr kinds [get_property $pin lib_pin_name]
      }
      dict set union $side $name 1
    }
    puts [format "%-22s %-20s %-5s %9d  %s: %s" $where $command $side [dict size $ends] $text [kind_text $kinds]]
    if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS)} {
      foreach name [lsort [dict keys $ends]] {
        puts "  endpoint $name"
      }
    }
    foreach name [dict keys $ends] {
      dict set line_ends "$where $side" $name 1
    }
    if {![dict size $ends]} {
      fail "$where $command ($side) matches no path"
    }
  }
}

# exception lines of the SDC that never ran in this mode
dict for {line word} $listed {
  if {![dict exists $ran "[file tail $sdc_file]:$line"]} {
    fail "[file tail $sdc_file]:$line $word never ran"
  }
}

# each line's endpoints over all its runs
puts ""
dict for {key names} $line_ends {
  puts [format "%-28s %9d endpoints" $key [dict size $names]]
}
puts [format "exception lines %d, runs %d" [dict size $listed] [llength $recorded]]
foreach side {max min} {
  set count [expr {[dict exists $union $side] ? [dict size [dict get $union $side]] : 0}]
  puts [format "endpoints under a path exception, %s: %d" $side $count]
}
set all [dict create]
dict for {side names} $union {
  foreach name [dict keys $names] {
    dict set all $name 1
  }
}
puts [format "endpoints under a path exception, either side: %d" [dict size $all]]

if {$failures} {
  puts "FAIL exceptions.$mode: $failures faults"
  exit 1
}
puts "PASS exceptions.$mode"
