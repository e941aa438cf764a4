source $::env(FLOORPLAN_TCL)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER

# spine: rails, M5 straps and light M6 straps, which leave M6 to the buses
add_pdn_stripe -grid top -layer M1 -width $floorplan(rail_width) -followpins
add_pdn_stripe -grid top -layer M2 -width $floorplan(rail_width) -followpins
lassign $floorplan(spine) spine_x0 spine_y0 spine_x1 spine_y1
lassign $floorplan(spine_m5) width spacing pitch offset
add_pdn_stripe -grid top -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $floorplan(spine_m6) width spacing pitch offset
add_pdn_stripe -grid top -layer M6 -width $width -spacing $spacing -pitch $pitch \
  -offset [expr { $spine_y0 + $offset }]

# over the die: M7 straps, M8 under the bump rows, M9 under the bump columns
lassign $floorplan(m7) width spacing pitch offset
add_pdn_stripe -grid top -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset \
  -extend_to_boundary
lassign $floorplan(finger) width spacing
lassign $floorplan(bump_origin) bump_x bump_y
foreach finger $floorplan(finger_offsets) {
  add_pdn_stripe -grid top -layer M8 -width $width -spacing $spacing -pitch $floorplan(bump_pitch) \
    -offset [expr { $bump_y + $finger }] -extend_to_boundary
  add_pdn_stripe -grid top -layer M9 -width $width -spacing $spacing -pitch $floorplan(bump_pitch) \
    -offset [expr { $bump_x + $finger }] -extend_to_boundary
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# the default V6 to V8 arrays break the cut spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.1 0.1}

# tiles: their M6 supply pins to the M7 straps
define_pdn_grid -name tiles -macro -cells rename_tile -voltage_domains CORE -halo 0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
