source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
source $::env(ECO_CONES)

# routes of the edits are updated at the end of the session, with the layers and keep-outs of the 1.0 route
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set start_insts [$block getInsts]
set start_nets [$block getNets]
utl::info FLW 980 "start: [llength $start_insts] cells, [llength $start_nets] nets"

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [db_name $name]]
  if { $inst == "NULL" && [string first * $name] >= 0 } {
    global cell_names
    if { ![info exists cell_names] } {
      set cell_names [lmap cell [$block getInsts] { string map {\\[ [ \\] ]} [$cell getName] }]
    }
    set matches [lsearch -all -inline -glob $cell_names [string map {[ \\[ ] \\]} $name]]
    if { [llength $matches] == 1 } {
      set inst [$block findInst [db_name [lindex $matches 0]]]
    }
  }
  if { $inst == "NULL" } {
    utl::error FLW 981 "no cell $name in the start database"
  }
  return $inst
}

proc iterm_net {inst pin} {
  set net [[find_inst $inst] findITerm $pin]
  if { $net == "NULL" } {
    utl::error FLW 982 "$inst has no pin $pin"
  }
  if { $net == "NULL" || [$net getNet] == "NULL" } {
    utl::error FLW 982 "$inst/$pin is not connected"
  }
  return [$net getNet]
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc new_cell {name master} {
  set lib_master [[ord::get_db] findMaster $master]
  if { $lib_master == "NULL" } {
    utl::error FLW 983 "no master $master"
  }
  return [odb::dbInst_create [ord::get_db_block] $lib_master $name]
}

proc join_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# an input port's net is taken after the port buffer that the flow put on it
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    set bterm [$block findBTerm [db_name $name]]
  }
  if { $bterm == "NULL" } {
    utl::error FLW 984 "no port $name"
  }
  set net [$bterm getNet]
  set loads [lsearch -all -inline -not -exact [$net getITerms] NULL]
  if { [llength $loads] == 1 } {
    set load [lindex $loads 0]
    set master [[$load getInst] getMaster]
    if { [string match BUF* [$master getName]] } {
      foreach iterm [[$load getInst] getITerms] {
        if { [$iterm isOutputSignal] } {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

set tie_count 0
proc boundary_net {spec} {
  global tie_count
  lassign $spec kind a b
  switch $kind {
    net { return [new_net $a] }
    pin { return [iterm_net $a $b] }
    port { return [port_net $a] }
    const {
      set tie [new_cell eco_free_readout_tie[incr tie_count] [expr { $a ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R" }]]
      set net [new_net eco_free_readout_net_tie_net$tie_count]
      join_pin $tie [expr { $a ? "H" : "L" }] $net
      return $net
    }
  }
  utl::error FLW 985 "unknown connection $spec"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc pin_center {iterm} {
  return [center [$iterm getInst]]
}

# 1. changed data pins come off their 1.0 cones
set old_nets {}
foreach item $eco_data_pins {
  lassign $item register pin spec
  set iterm [[find_inst $register] findITerm $pin]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
}

# 2. cells whose every load lay inside a changed cone
set removed 0
set pending [lmap net $old_nets { $net getName }]
while { [llength $pending] } {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if { $net == "NULL" || [llength [$net getBTerms]] } {
    continue
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if { $loads || $driver == "NULL" } {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if { [$master isSequential] || [$master getType] ne "CORE" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend pending [[$iterm getNet] getName]
    }
  }
  utl::info FLW 986 "removed [$inst getName] ([$master getName])"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
utl::info FLW 987 "removed $removed cells of the changed cones"

# 3. the copied cones of the decode change
set new_cells {}
foreach item $eco_cells {
  lassign $item name master connections
  set inst [new_cell $name $master]
  lappend new_cells $inst
  foreach connection $connections {
    lassign $connection pin spec
    join_pin $inst $pin [boundary_net $spec]
  }
}
foreach item $eco_data_pins {
  lassign $item register pin spec
  join_pin [find_inst $register] $pin [boundary_net $spec]
}
utl::info FLW 988 "added [llength $new_cells] cells of the copied cones"

# 4. the count select on the branch that tables 8 and 9 share
proc branch_cell {name master pins} {
  global new_cells
  set inst [new_cell eco_free_readout_$name $master]
  lappend new_cells $inst
  foreach {pin net} $pins {
    join_pin $inst $pin $net
  }
  return $inst
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  return [list [expr { round($x / [llength $points]) }] [expr { round($y / [llength $points]) }]]
}

# the retirement map's read data enters the readout through buffers of repair; each bit is found by its register
proc retire_root {net} {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { [string match u_retire_map.* [$inst getName]] } {
      return $net
    }
    if { ![string match BUF* [[$inst getMaster] getName]] || [string match u_* [$inst getName]] } {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
}

set retire_nets {}
foreach inst [$block getInsts] {
  if { ![string match u_readout.* [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      set root [retire_root [$iterm getNet]]
      if { $root != "NULL" && [lsearch -exact $retire_nets $root] < 0 } {
        lappend retire_nets $root
      }
    }
  }
}
if { [llength $retire_nets] != [llength $eco_branch_registers] } {
  utl::error FLW 989 "[llength $retire_nets] retirement map nets reach the readout, expected [llength $eco_branch_registers]"
}

# the registers that a net reaches through logic
proc reached_registers {net} {
  set seen {}
  set registers {}
  set pending [list $net]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] isSequential] } {
        lappend registers [string map {\\[ [ \\] ]} [$inst getName]]
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $registers]
}

foreach root $retire_nets {
  set bits {}
  foreach register [reached_registers $root] {
    if { [regexp {^u_readout\.map_data\[(\d+)\]} $register -> bit] } {
      lappend bits $bit
    } else {
      utl::error FLW 995 "retirement map net [$root getName] also reaches $register"
    }
  }
  set bits [lsort -unique $bits]
  if { [llength $bits] != 1 } {
    utl::error FLW 990 "retirement map net [$root getName] reaches map_data bits {$bits}"
  }
  set retire($bits) $root
}


# the select stands where the retirement map's data entered the readout
foreach bit {0 1 2 3 4 5 6 7} {
  set points {}
  foreach iterm [$retire($bit) getITerms] {
    if { [$iterm isInputSignal] } {
      lappend points [pin_center $iterm]
    }
  }
  set branch_point($bit) [mean_point $points]
}
set select_point [mean_point [lmap bit {0 1 2 3 4 5 6 7} { set branch_point($bit) }]]

# a select register's value is taken from the net of its buffer tree whose driver stands nearest the select,
# so that the tree gains one pin and no long wire; returns the net and whether it holds the value inverted
proc tree_tap {net point inverted} {
  set best [list $net $inverted]
  set best_distance inf
  set pending [list [list $net $inverted]]
  while { [llength $pending] } {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    lassign [center [[$net getFirstOutput] getInst]] x y
    set distance [expr { abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) }]
    if { $distance < $best_distance } {
      set best [list $net $inverted]
      set best_distance $distance
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if { [string match BUF* $master] || [string match INV* $master] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [list [$output getNet] [expr { [string match INV* $master] ? !$inverted : $inverted }]]
          }
        }
      }
    }
  }
  return $best
}

# each select bit comes off its tree through two inverters, which give both polarities at the select
foreach {name register} {tile0 tile[0] index0 ro_index[0] index1 ro_index[1]} {
  lassign [tree_tap [iterm_net "u_readout.$register\$*" QN] $select_point 1] tap inverted
  set first [new_net eco_free_readout_net_${name}_a]
  set second [new_net eco_free_readout_net_${name}_b]
  set inst [branch_cell ${name}_tap INVx1_ASAP7_75t_R [list A $tap Y $first]]
  set at_tap([$inst getName]) [$tap getFirstOutput]
  branch_cell ${name}_local INVx2_ASAP7_75t_R [list A $first Y $second]
  # the first inverter's output holds the value where the tap holds it inverted
  set select_net($name) [expr { $inverted ? $first : $second }]
  set select_net(${name}_n) [expr { $inverted ? $second : $first }]
  utl::info FLW 998 "$register taken from [$tap getName] ([expr { $inverted ? "inverted" : "true" }])"
}
foreach name {select_int select_vec select_flags} {
  set select_net($name) [new_net eco_free_readout_net_$name]
}
branch_cell select_int AND3x1_ASAP7_75t_R [list A $select_net(tile0) B $select_net(index1_n) C $select_net(index0_n) Y $select_net(select_int)]
branch_cell select_vec AND3x1_ASAP7_75t_R [list A $select_net(tile0) B $select_net(index1_n) C $select_net(index0) Y $select_net(select_vec)]
branch_cell select_flags AND2x2_ASAP7_75t_R [list A $select_net(tile0) B $select_net(index1) Y $select_net(select_flags)]

# the count registers hold their values inverted (QN), so each count is taken through one inverter at its register
# out = !tile[0] & retire | selected count, in one gate on the retirement map's path
foreach bit {0 1 2 3 4 5 6 7} {
  foreach list {int vec flags} {
    set count_n [iterm_net "u_${list}_free_list.free_count\[$bit\]*" QN]
    set count($list) [new_net eco_free_readout_net_${list}_count$bit]
    set inst [branch_cell ${list}_count$bit INVx1_ASAP7_75t_R [list A $count_n Y $count($list)]]
    set at_register([$inst getName]) [$count_n getFirstOutput]
  }
  set root $retire($bit)
  set moved [new_net eco_free_readout_net_map_branch$bit]
  foreach iterm [$root getITerms] {
    if { [$iterm isInputSignal] && ![string match u_retire_map.* [[$iterm getInst] getName]] } {
      $iterm connect $moved
    }
  }
  set selected [new_net eco_free_readout_net_count_selected$bit]
  branch_cell count_select$bit AO222x2_ASAP7_75t_R [list A1 $select_net(select_int) A2 $count(int) \
    B1 $select_net(select_vec) B2 $count(vec) C1 $select_net(select_flags) C2 $count(flags) Y $selected]
  branch_cell branch$bit AO21x2_ASAP7_75t_R [list A1 $select_net(tile0_n) A2 $root B $selected Y $moved]
}
utl::info FLW 991 "added [llength $new_cells] cells in all"

# 5. places: the copied cones beside the registers they feed, the select where the retirement map's data
# entered the readout, and each inverter at its register or tap
set apb_points {}
foreach item $eco_data_pins {
  lappend apb_points [center [find_inst [lindex $item 0]]]
}
set apb_point [mean_point $apb_points]
foreach inst $new_cells {
  set target($inst) $apb_point
}
foreach bit {0 1 2 3 4 5 6 7} {
  foreach name [list count_select$bit branch$bit] {
    set target([$block findInst eco_free_readout_$name]) $branch_point($bit)
  }
}
foreach name {tile0_local index0_local index1_local select_int select_vec select_flags} {
  set target([$block findInst eco_free_readout_$name]) $select_point
}
array set at_source [concat [array get at_register] [array get at_tap]]
foreach name [array names at_source] {
  set target([$block findInst $name]) [center [$at_source($name) getInst]]
}

# fill makes way in a window about each new cell's place; every start cell stays where it is
proc clear_fill {point half_width half_height} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign $point x y
  set x0 [expr { $x - round($half_width * $units) }]
  set x1 [expr { $x + round($half_width * $units) }]
  set y0 [expr { $y - round($half_height * $units) }]
  set y1 [expr { $y + round($half_height * $units) }]
  set cleared 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "CORE_SPACER" } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      odb::dbInst_destroy $inst
      incr cleared
    }
  }
  return $cleared
}

set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}

# every start cell is locked from the first placement of the new cells to the last, also against the repair
set start_statuses {}
foreach inst [$block getInsts] {
  if { ![dict exists $new_names [$inst getName]] } {
    lappend start_statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

set cleared 0
foreach inst $new_cells {
  lassign $target($inst) x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
incr cleared [clear_fill $apb_point 4.0 2.0]
incr cleared [clear_fill $select_point 2.0 1.0]
foreach bit {0 1 2 3 4 5 6 7} {
  incr cleared [clear_fill $branch_point($bit) 3.0 1.0]
}
foreach name [array names at_source] {
  incr cleared [clear_fill $target([$block findInst $name]) 1.0 0.6]
}
utl::info FLW 992 "removed $cleared fill cells for the new cells"
foreach bit {0 1 2 3 4 5 6 7} {
  utl::info FLW 996 [format "branch of map_data bit %d at %.2f %.2f um" $bit {*}[lmap value $branch_point($bit) { expr { $value / double($units) } }]]
}
detailed_placement

# 6. repair of the changed paths on estimated parasitics; the start cells and their nets are held
global_connect
foreach inst [$block getInsts] {
  if { ![dict exists $new_names [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { ![string match eco_free_readout_* [$net getName]] } {
    $net setDoNotTouch 1
  }
}
# the start's extracted parasitics stand for every net that the ECO left alone
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef $::env(ECO_START_SPEF)
source $::env(FLOW_DIR)/dont_use.tcl
repair_design
repair_timing -setup -skip_cell_moves -skip_last_gasp
repair_timing -hold -skip_cell_moves -hold_margin 0

set repaired {}
foreach inst [$block getInsts] {
  if { ![$inst isDoNotTouch] && ![dict exists $new_names [$inst getName]] } {
    lappend repaired $inst
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
utl::info FLW 993 "repair added [llength $repaired] cells"
foreach inst $repaired {
  set nets [lmap iterm [$inst getITerms] { expr { [$iterm getNet] == "NULL" ? "-" : "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]" } }]
  utl::info FLW 997 "[$inst getName] [[$inst getMaster] getName] $nets"
}
set cleared 0
foreach inst $repaired {
  incr cleared [clear_fill [center $inst] 1.0 0.6]
}
utl::info FLW 994 "removed $cleared fill cells for the repair's cells"
detailed_placement
foreach {name status} $start_statuses {
  set inst [$block findInst $name]
  if { $inst != "NULL" } {
    $inst setPlacementStatus $status
  }
}
check_placement -verbose

report_checks -path_delay max -through [get_nets eco_free_readout_*] -format end -group_path_count 10 -digits 1
report_checks -path_delay min -through [get_nets eco_free_readout_*] -format end -group_path_count 10 -digits 1

# 7. incremental route of the changed nets, then fill
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
source $::env(POST_DETAIL_ROUTE_TCL)
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
