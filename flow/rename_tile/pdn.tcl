source $::env(FLOORPLAN_TCL)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps, and M6 straps that are the tile's supply pins
define_pdn_grid -name tile -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid tile -layer M1 -width $floorplan(rail_width) -followpins
add_pdn_stripe -grid tile -layer M2 -width $floorplan(rail_width) -followpins
lassign $floorplan(tile_m5) width spacing pitch offset
add_pdn_stripe -grid tile -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $floorplan(tile_m6) width spacing pitch offset
add_pdn_stripe -grid tile -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
