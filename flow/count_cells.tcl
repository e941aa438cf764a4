read_db $::env(COUNT_DB)
set block [ord::get_db_block]

# classes by master and by the names that the flow gives its inserted cells
proc cell_class { inst } {
  set master [$inst getMaster]
  set name [$master getName]
  set inst_name [$inst getName]
  if { [$master isBlock] } { return macro }
  if { [string match spare_* $inst_name] } { return spare }
  if { [string match TAPCELL* $name] } { return tap }
  if { [string match FILLER* $name] || [string match DECAP* $name] || [string match FILL* $name] } { return fill }
  if { [string match TIEHI* $name] || [string match TIELO* $name] } { return tie }
  if { [regexp {^(clkbuf|clkload|clkinv|cts_)} $inst_name] } { return clock_tree }
  if { [regexp {^(hold|rebuffer|split|wire|max_cap|max_length|load_slew|gate_clone|eco_)} $inst_name] } { return repair }
  if { [regexp {^(input|output)[0-9]+$} $inst_name] } { return port_buffer }
  if { [string match SDF* $name] } { return scan_flop }
  if { [string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name] } { return flop }
  return logic
}

set counts [dict create]
set areas [dict create]
set units [expr { double([$block getDbUnitsPerMicron]) }]
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  set master [$inst getMaster]
  dict incr counts $class
  set area [expr { [$master getWidth] * [$master getHeight] / $units / $units }]
  dict set areas $class [expr { [dict exists $areas $class] ? [dict get $areas $class] + $area : $area }]
}

set placed 0
set out [open $::env(COUNT_OUT) w]
puts $out "class,cells,area_um2"
foreach class {logic flop scan_flop tie port_buffer clock_tree repair spare tap fill macro} {
  set count [expr { [dict exists $counts $class] ? [dict get $counts $class] : 0 }]
  set area [expr { [dict exists $areas $class] ? [dict get $areas $class] : 0.0 }]
  puts $out [format "%s,%d,%.2f" $class $count $area]
  if { $class ni {spare tap fill macro} } {
    incr placed $count
  }
}
puts $out "placed,$placed,"
close $out
puts "placed cells without spares, taps, fill and macros: $placed"
