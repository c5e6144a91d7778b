source flow/config.tcl
source flow/setup.tcl

set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place/mlw.odb"}]
read_db $check_db
set block [ord::get_db_block]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# constraints that name nothing
tee -quiet -variable sdc_log [list read_sdc $::env(SDC_FILE)]
source flow/rc.tcl
foreach line [split $sdc_log \n] {
  if {[regexp { not found\.| does nothing} $line]} {
    fail "constraint: [string trim $line]"
  }
}

# endpoints without a timing check
# the timer also lists clock output ports and pins that only a set_max_delay bounds,
# so a listed endpoint counts only if no clock is defined on it and no path to it is timed
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints}
set listing 0
foreach line [split $setup_log \n] {
  if {[regexp {unconstrained endpoints} $line]} {
    set listing 1
    continue
  }
  if {!$listing || ![regexp {^  (\S+)$} $line -> endpoint]} {
    set listing 0
    continue
  }
  if {$endpoint in $clock_ports} {
    continue
  }
  set pins [get_pins -quiet $endpoint]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $endpoint]
  }
  if {[llength $pins] == 0 || [llength [find_timing_paths -to $pins -path_delay max]] == 0} {
    fail "unconstrained endpoint $endpoint"
  }
}

# legal placement, macros included
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}

# supply pins on their nets, and every net joined to the grid
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating] > 0} {
  fail "[llength $floating] supply pins are not connected, such as [lindex $floating 0]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid $net: $message"
  }
}

if {$failures > 0} {
  error "placement check: $failures failures in $check_db"
}
puts "PASS placement check: $check_db"
