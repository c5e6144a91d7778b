add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

proc strap {layer settings} {
  dict with settings {
    add_pdn_stripe -layer $layer -width $width -pitch $pitch -offset $offset \
      -spacing [expr {$pitch / 2.0 - $width}]
  }
}

# cell rails, lower mesh, upper mesh; M8 lies over M6 so that M7 carries only the stacked vias
define_pdn_grid -name core -pins M9
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
strap M5 $pdn_m5
strap M6 $pdn_m6
strap M8 $pdn_m8
strap M9 $pdn_m9
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M6 M8} -cut_pitch $pdn_cut_pitch_m6_m8
add_pdn_connect -layers {M8 M9} -cut_pitch $pdn_cut_pitch_m8_m9

# macros: their M4 straps join the M5 straps that cross them
define_pdn_grid -macro -name macros -cells $macro_masters -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
