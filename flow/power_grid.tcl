add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

proc strap {layer settings {grid {}}} {
  dict with settings {
    set options [list -layer $layer -width $width -pitch $pitch -offset $offset -spacing [expr {$pitch / 2.0 - $width}]]
    if {$grid ne {}} {
      lappend options -grid $grid
    }
    add_pdn_stripe {*}$options
  }
}

# cell rails, lower mesh, M7 straps, upper mesh
# M8 runs parallel to M6, so the two never meet in one via stack; each M7 strap takes
# its own M6 and M8 vias, which keeps every M7 shape at the strap's width
define_pdn_grid -name core -pins M9
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
strap M5 $pdn_m5
strap M6 $pdn_m6
strap M7 $pdn_m7
strap M8 $pdn_m8
strap M9 $pdn_m9
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M6 M7} -cut_pitch $pdn_cut_pitch_m6_m7
add_pdn_connect -layers {M7 M8} -cut_pitch $pdn_cut_pitch_m7_m8
add_pdn_connect -layers {M8 M9} -cut_pitch $pdn_cut_pitch_m8_m9

# register files and small banks up to M7, through to the core M8
define_pdn_grid -macro -name dense_macros -cells $pdn_dense_macros -halo {0 0 0 0} -grid_over_boundary
strap M5 $pdn_dense_m5 dense_macros
strap M6 $pdn_dense_m6 dense_macros
strap M7 $pdn_dense_m7 dense_macros
add_pdn_connect -grid dense_macros -layers {M4 M5}
add_pdn_connect -grid dense_macros -layers {M5 M6}
add_pdn_connect -grid dense_macros -layers {M6 M7} -cut_pitch $pdn_cut_pitch_m6_m7
add_pdn_connect -grid dense_macros -layers {M7 M8} -cut_pitch $pdn_cut_pitch_m7_m8

# retain banks: M5 straps of their own under the core M6
set retain_macros {}
foreach master $macro_masters {
  if {$master ni $pdn_dense_macros} {
    lappend retain_macros $master
  }
}
define_pdn_grid -macro -name retain_macros -cells $retain_macros -halo {0 0 0 0} -grid_over_boundary
strap M5 $pdn_retain_m5 retain_macros
add_pdn_connect -grid retain_macros -layers {M4 M5}
add_pdn_connect -grid retain_macros -layers {M5 M6}

pdngen
