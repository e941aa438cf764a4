source $::env(FLOORPLAN_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set top_level [expr { [$block getName] eq "rename" }]

# scan flops by clock domain
set domain_of {}
set sta_names {}
set sta_cells {}
set domains {}

proc cell_pin { cell pin_name } {
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin lib_pin_name] eq $pin_name } {
      return $pin
    }
  }
  return ""
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if { $inst != "NULL" && [string match "SDFH*" [[$inst getMaster] getName]] } {
      dict set domain_of [get_full_name $cell] $clock_name
      dict set sta_names [$inst getName] [get_full_name $cell]
      dict set sta_cells [get_full_name $cell] $cell
      dict lappend domains $clock_name $inst
    }
  }
}

# first stages of synchronizers: a flop fed by a flop of another domain
set first_stages {}
dict for {clock_name members} $domains {
  if { [llength $members] == [tcl::mathfunc::max {*}[lmap m [dict values $domains] {llength $m}]] } {
    continue
  }
  foreach inst $members {
    set name [dict get $sta_names [$inst getName]]
    foreach cell [get_fanout -from [cell_pin [dict get $sta_cells $name] QN] -endpoints_only -only_cells] {
      set sink [get_full_name $cell]
      if { [dict exists $domain_of $sink] && [dict get $domain_of $sink] ne $clock_name } {
        dict set first_stages $sink 1
      }
    }
    foreach cell [get_fanin -to [cell_pin [dict get $sta_cells $name] D] -startpoints_only -only_cells] {
      set source [get_full_name $cell]
      if { [dict exists $domain_of $source] && [dict get $domain_of $source] ne $clock_name } {
        dict set first_stages $name 1
      }
    }
  }
}
utl::info FLW 921 "scan stitch: [dict size $first_stages] synchronizer first stages kept off chain ends"

# scan ports free for this level's own chains; those wired to tiles, maybe over port buffers, stay as they are
proc reaches_block { net depth } {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] } {
      return 1
    }
    if { $depth > 0 && [$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]] } {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" && [reaches_block [$output getNet] [expr { $depth - 1 }]] } {
          return 1
        }
      }
    }
  }
  return 0
}

set free_ports {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" || ![reaches_block $net 8] } {
    lappend free_ports $index
  }
}
set free_ports [lsort -integer $free_ports]

# chains per domain: the core clock's first, then one for each other domain
set plan {}
set core_count [expr { $top_level ? $floorplan(top_chains) : $floorplan(tile_chains) }]
set core_clock ""
set core_size 0
dict for {clock_name members} $domains {
  if { [llength $members] > $core_size } {
    set core_clock $clock_name
    set core_size [llength $members]
  }
}
lappend plan $core_clock $core_count
dict for {clock_name members} $domains {
  if { $clock_name ne $core_clock } {
    lappend plan $clock_name 1
  }
}
set needed 0
foreach {clock_name count} $plan {
  incr needed $count
}
if { $needed != [llength $free_ports] } {
  utl::error FLW 922 "scan stitch: $needed chains planned, [llength $free_ports] free scan ports ($free_ports)"
}

# each chain runs out from the scan ports and back to them, so both of its ends lie near its ports;
# the chains share the region across that direction in bands of equal flop count
proc chain_order { insts count along from_low } {
  set across [expr { 3 - $along }]
  set located {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index $across $located]
  set size [expr { ([llength $located] + $count - 1) / $count }]
  set bin [expr { round(2 * 1.08 * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
  set chains {}
  for {set c 0} {$c < $count} {incr c} {
    set band [lrange $located [expr { $c * $size }] [expr { ($c + 1) * $size - 1 }]]
    set half [expr { [llength $band] / 2 }]
    set order {}
    foreach part [list [lrange $band 0 [expr { $half - 1 }]] [lrange $band $half end]] \
            outward [list 1 0] {
      set bins {}
      foreach item $part {
        dict lappend bins [expr { [lindex $item $along] / $bin }] $item
      }
      set keys [lsort -integer [dict keys $bins]]
      if { $outward != $from_low } {
        set keys [lreverse $keys]
      }
      set flip 0
      foreach key $keys {
        set sorted [lsort -integer -index $across [dict get $bins $key]]
        if { $flip } {
          set sorted [lreverse $sorted]
        }
        foreach item $sorted {
          lappend order [lindex $item 0]
        }
        set flip [expr { !$flip }]
      }
    }
    lappend chains $order
  }
  return $chains
}

proc attach { iterm net } {
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# chains run away from the edge that holds the scan ports and back
set die [$block getDieArea]
set port_box [[$block findBTerm "scan_in\[[lindex $free_ports 0]\]"] getBBox]
set near_west [expr { [$port_box xMin] - [$die xMin] }]
set near_east [expr { [$die xMax] - [$port_box xMax] }]
set near_south [expr { [$port_box yMin] - [$die yMin] }]
set near_north [expr { [$die yMax] - [$port_box yMax] }]
set nearest [tcl::mathfunc::min $near_west $near_east $near_south $near_north]
if { $nearest == $near_west || $nearest == $near_east } {
  set along 1
  set from_low [expr { $nearest == $near_west }]
} else {
  set along 2
  set from_low [expr { $nearest == $near_south }]
}

set port_index 0
set lengths {}
foreach {clock_name count} $plan {
  if { ![dict exists $domains $clock_name] } {
    utl::error FLW 923 "scan stitch: no scan flops on clock $clock_name"
  }
  foreach chain [chain_order [dict get $domains $clock_name] $count $along $from_low] {
    set index [lindex $free_ports $port_index]
    incr port_index

    # never end on a synchronizer's first stage
    set last [expr { [llength $chain] - 1 }]
    for {set k $last} {$k >= 0 && [dict exists $first_stages [dict get $sta_names [[lindex $chain $k] getName]]]} {incr k -1} {}
    if { $k < 0 } {
      utl::error FLW 924 "scan stitch: chain $index holds only synchronizer first stages"
    }
    if { $k != $last } {
      set chain [concat [lrange $chain 0 [expr { $k - 1 }]] [lrange $chain [expr { $k + 1 }] end] [list [lindex $chain $k]]]
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_in_$index"]
      $scan_in connect $net
    }
    foreach inst $chain {
      attach [$inst findITerm SI] $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $output connect $net
      }
    }

    # SDFH shifts out inverted data, so an odd chain gets an inverter to make it non-inverting
    if { [llength $chain] % 2 } {
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] "scan_chain_${index}_invert"]
      lassign [[lindex $chain end] getLocation] x y
      $inverter setLocation $x $y
      $inverter setPlacementStatus PLACED
      [$inverter findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_chain_${index}_out"]
      [$inverter findITerm Y] connect $net
    }

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    if { $tied != "NULL" } {
      $scan_out disconnect
      foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        if { [string match "TIE*" [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1 } {
          odb::dbInst_destroy $driver
        }
      }
      if { [llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0 } {
        odb::dbNet_destroy $tied
      } else {
        # a tie that still feeds other pins keeps the port's name, which the netlist writer would join to the port
        $tied rename "scan_out_${index}_tie"
      }
    }
    $scan_out connect $net
    lappend lengths $index $clock_name [llength $chain] [[lindex $chain end] getName]
  }
}

# the chain inverters are new cells, so their supply pins join the rails here
global_connect

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach {index clock_name length last} $lengths {
  puts $report "chain $index clock $clock_name flops $length last $last"
  utl::info FLW 925 "scan chain $index on $clock_name: $length flops"
}
close $report
