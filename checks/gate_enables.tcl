# worst setup (at SS) or hold (at FF) slack at every clock gate's enable pin, by gate group, in the
# functional mode; one corner a session, as for checks/targets.tcl

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set corner $::env(CORNER)
set mode func

# layout and views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
set macros {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28 fakeram_32x46}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
set corner_name [dict get {ss SS tt TT ff FF} $corner]
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${corner_name}_nldm_2*.lib*] {
  read_liberty $library
}
# the macros have a typical view only, which stands in at every corner
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(DEF)

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  # the flow's clock wire values; without them clock nets take the platform's 51 ohm/um, and the
  # upper tree reads about twice the extracted slew
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/mlw_func.sdc"}]

set side [dict get {ss max ff min} $corner]
set groups [dict create]
set count 0
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  set slack [get_property $pin slack_$side]
  if {$slack eq "" || abs($slack) > 1e6} {
    puts "FAIL gate_enables.$corner: [get_full_name $pin] is not timed"
    exit 1
  }
  regsub -all {\[[0-9]+\]} [get_full_name $cell] {[]} group
  if {![dict exists $groups $group] || $slack < [dict get $groups $group]} {
    dict set groups $group $slack
  }
  incr count
}
if {$count == 0} {
  puts "FAIL gate_enables.$corner: no clock gate found"
  exit 1
}
set worst 1e9
puts [format "%-64s %s" "gate group" "worst [expr {$side eq "max" ? "setup" : "hold"}] slack (ps)"]
foreach entry [lsort -real -index 1 [lmap {group slack} $groups {list $group $slack}]] {
  lassign $entry group slack
  puts [format "%-64s %8.1f" $group $slack]
  set worst [expr {min($worst, $slack)}]
}
puts [format "gate_enables.%s: %d gates, worst %s slack %.1f ps %s" $corner $count \
  [expr {$side eq "max" ? "setup" : "hold"}] $worst [expr {$worst >= 0 ? "PASS" : "FAIL"}]]
if {$worst < 0} {
  exit 1
}
