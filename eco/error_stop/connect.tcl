source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type eq "POWER" || $type eq "GROUND" } {
      continue
    }
    if { $direction eq "input" && [$iterm isInputSignal] || $direction eq "output" && [$iterm isOutputSignal] } {
      lappend pins $iterm
    }
  }
  return $pins
}

# the one register whose name, without the synthesis suffix, is given
proc find_register {name} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isSequential] && [regsub {\$.*$} [plain_name $inst] ""] eq $name } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  set pins [signal_pins $inst output]
  if { [llength $pins] != 1 || [[lindex $pins 0] getNet] == "NULL" } {
    utl::error FLW 902 "[plain_name $inst] has no single connected output"
  }
  return [[lindex $pins 0] getNet]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc microns {point} {
  global units
  return [format "(%.2f, %.2f)" {*}[lmap value $point { expr { $value / double($units) } }]]
}

# synchronized hold: the last stage of its synchronizer
set stages {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] && [regexp {^u_hold_sync\.stages\[(\d+)\]} [plain_name $inst] -> stage] } {
    lappend stages [list $stage $inst]
  }
}
if { [llength $stages] < 2 } {
  utl::error FLW 903 "the hold synchronizer has [llength $stages] stages"
}
set stages [lsort -integer -index 0 $stages]
set hold_register [lindex $stages end 1]
set hold_net [output_net $hold_register]
utl::info FLW 904 "synchronized hold: [plain_name $hold_register] [microns [center $hold_register]], net [$hold_net getName]"

# loads of the hold net in the fan-in of dec_ready_q's data pin
set ready_register [find_register u_ingress.dec_ready_q]
set seen {}
set moved {}
set pending [list [[$ready_register findITerm D] getNet]]
while { [llength $pending] } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set inst [$driver getInst]
  if { [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [signal_pins $inst input] {
    set input_net [$iterm getNet]
    if { $input_net == "NULL" } {
      continue
    }
    if { $input_net == $hold_net } {
      lappend moved $iterm
    } else {
      lappend pending $input_net
    }
  }
}
if { [llength $moved] == 0 } {
  utl::error FLW 905 "no load of [$hold_net getName] lies in the fan-in of [plain_name $ready_register]/D"
}
set kept {}
foreach iterm [$hold_net getITerms] {
  if { [$iterm isInputSignal] && [lsearch -exact $moved $iterm] < 0 } {
    lappend kept "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
  }
}
foreach iterm $moved {
  utl::info FLW 906 "moves: [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] [microns [center [$iterm getInst]]]"
}
utl::info FLW 907 "stays on [$hold_net getName]: $kept"

# error registers and the polarity of their output nets
# with the core reset's last stage forced to reset, each error register's data pin must read its reset value 0
# if the register holds the bit, or 1 if it holds the inverse
set reset_stages {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] && [regexp {^u_reset\.stages\[(\d+)\]} [plain_name $inst] -> stage] } {
    lappend reset_stages [list $stage $inst]
  }
}
set reset_register [lindex [lsort -integer -index 0 $reset_stages] end 1]
set reset_pin [get_pins -of_objects [get_cells [$reset_register getName]] -filter "direction == output"]
set reset_output [get_property $reset_pin lib_pin_name]
set_case_analysis [expr { $reset_output eq "QN" ? 0 : 1 }] $reset_pin

proc pin_value {inst pin} {
  return [sta::pin_sim_logic_value [get_pins "[$inst getName]/$pin"]]
}

set terms {}
foreach name {u_ingress.err_credit u_cond_block.err_open u_events.err_retire} {
  set register [find_register $name]
  set net [output_net $register]
  set output [[lindex [signal_pins $register output] 0] getMTerm]
  set value [pin_value $register D]
  if { $value ne "0" && $value ne "1" } {
    utl::error FLW 908 "$name: data pin reads $value under reset"
  }
  # the net carries the inverse of the bit where a QN pin shows the held value or a Q pin its inverse
  set inverted [expr { ([$output getName] eq "QN") == ($value eq "0") }]
  lappend terms [list $name $register $net $inverted]
  utl::info FLW 909 "$name: [plain_name $register] [microns [center $register]], net [$net getName] carries [expr { $inverted ? "the inverse" : "the bit" }]"
}
unset_case_analysis $reset_pin

# the hold stage holds the stage before it; the stages share the register's convention
set hold_output [[lindex [signal_pins $hold_register output] 0] getMTerm]
set previous [lindex $stages end-1 1]
set previous_pin [get_pins -of_objects [get_cells [$previous getName]] -filter "direction == output"]
set_case_analysis 0 $previous_pin
set value [pin_value $hold_register D]
unset_case_analysis $previous_pin
set previous_inverted [expr { [get_property $previous_pin lib_pin_name] eq "QN" }]
if { $value ne "0" && $value ne "1" } {
  utl::error FLW 910 "hold synchronizer: last stage's data reads $value"
}
set hold_inverted [expr { ([$hold_output getName] eq "QN") == (($value eq "1") == $previous_inverted) }]
utl::info FLW 911 "[$hold_net getName] carries [expr { $hold_inverted ? "the inverse of hold" : "hold" }]"
set terms [linsert $terms 0 [list hold $hold_register $hold_net $hold_inverted]]

# spare cells: a gate is free while every input is on its cluster's tie net and its output drives nothing
proc is_free {inst} {
  set cluster [lindex [split [plain_name $inst] _] 1]
  foreach iterm [signal_pins $inst input] {
    if { [$iterm getNet] == "NULL" || [[$iterm getNet] getName] ne "spare_${cluster}_tie_lo" } {
      return 0
    }
  }
  foreach iterm [signal_pins $inst output] {
    set net [$iterm getNet]
    if { $net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
      return 0
    }
  }
  return 1
}

set inverters 0
foreach term $terms {
  incr inverters [expr { ![lindex $term 3] }]
}
set need [dict create NAND2x1 2 NOR2x1 [expr { $hold_inverted ? 1 : 0 }] OR2x2 [expr { $hold_inverted ? 0 : 1 }] INVx1 $inverters]

set points {}
foreach iterm $moved {
  lappend points [center [$iterm getInst]]
}
set target [list [expr { round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])) }] \
  [expr { round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])) }]]

set clusters {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_(r\d+c\d+)_([A-Za-z0-9]+)_\d+$} [plain_name $inst] -> cluster kind] && [is_free $inst] } {
    dict lappend clusters $cluster [list $kind $inst]
  }
}
set best ""
dict for {cluster cells} $clusters {
  set complete 1
  dict for {kind count} $need {
    if { [llength [lsearch -all -index 0 $cells $kind]] < $count } {
      set complete 0
    }
  }
  if { !$complete } {
    continue
  }
  lassign [center [lindex $cells 0 1]] x y
  set distance [expr { abs($x - [lindex $target 0]) + abs($y - [lindex $target 1]) }]
  if { $best eq "" || $distance < $best_distance } {
    set best $cluster
    set best_distance $distance
  }
}
if { $best eq "" } {
  utl::error FLW 912 "no spare cluster has the free gates $need"
}
set free [dict get $clusters $best]
utl::info FLW 913 [format "spare cluster %s, %.1f um from the moved loads" $best [expr { $best_distance / double($units) }]]

proc take {kind} {
  global free
  set index [lsearch -index 0 $free $kind]
  set inst [lindex $free $index 1]
  set free [lreplace $free $index $index]
  return $inst
}

# the new term, on a net of the hold net's polarity
set used {}
set changed [list [$hold_net getName] spare_${best}_tie_lo]
proc new_net {name} {
  global changed
  lappend changed $name
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc wire_gate {inst inputs output function} {
  global used
  set pins [signal_pins $inst input]
  if { [llength $pins] != [llength $inputs] } {
    utl::error FLW 914 "[plain_name $inst] has [llength $pins] inputs, [llength $inputs] given"
  }
  # spares and their tie nets are marked against repair; the marks are lifted for the edit alone
  set tie [[lindex $pins 0] getNet]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  foreach iterm $pins net $inputs {
    $iterm disconnect
    $iterm connect $net
  }
  set out [lindex [signal_pins $inst output] 0]
  if { [$out getNet] != "NULL" } {
    $out disconnect
  }
  $out connect $output
  $inst setDoNotTouch 1
  $tie setDoNotTouch 1
  lappend used [list [plain_name $inst] [[$inst getMaster] getName] $function]
}

# every term as the inverse of its bit
set inverse {}
foreach term $terms {
  lassign $term name register net inverted
  lappend changed [$net getName]
  if { $inverted } {
    dict set inverse $name $net
  } else {
    set short [lindex [split $name .] end]
    set inverse_net [new_net eco_error_stop_${short}_n]
    wire_gate [take INVx1] [list $net] $inverse_net "inverse of $name"
    dict set inverse $name $inverse_net
  }
}

set hold_credit [new_net eco_error_stop_hold_or_credit]
set open_retire [new_net eco_error_stop_open_or_retire]
wire_gate [take NAND2x1] [list [dict get $inverse hold] [dict get $inverse u_ingress.err_credit]] $hold_credit "hold or err_credit"
wire_gate [take NAND2x1] [list [dict get $inverse u_cond_block.err_open] [dict get $inverse u_events.err_retire]] $open_retire \
  "err_open or err_retire"
if { $hold_inverted } {
  set stop_net [new_net eco_error_stop_allow_n]
  wire_gate [take NOR2x1] [list $hold_credit $open_retire] $stop_net "neither hold nor an error bit"
} else {
  set stop_net [new_net eco_error_stop_stop]
  wire_gate [take OR2x2] [list $hold_credit $open_retire] $stop_net "hold or an error bit"
}
foreach iterm $moved {
  $iterm disconnect
  $iterm connect $stop_net
}

# the changed nets lose their wires and are routed again
set changed [lsort -unique $changed]
foreach name $changed {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

foreach item $used {
  utl::info FLW 915 "uses [join $item {, }]"
}
utl::info FLW 916 "[llength $changed] changed nets: $changed"

set stream [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $stream [join $changed \n]
close $stream
set stream [open $::env(RESULTS_DIR)/eco_spares.txt w]
foreach item $used {
  puts $stream [join $item ,]
}
close $stream

write_db $::env(RESULTS_DIR)/6_0_connect.odb
write_def $::env(RESULTS_DIR)/6_0_connect.def
