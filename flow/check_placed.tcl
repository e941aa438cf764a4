foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set faults 0

proc fault { id message } {
  global faults
  incr faults
  utl::warn FLW $id $message
}

# constraints
# an object that matches nothing is only a warning to the timer, so any warning while reading fails here
foreach sdc $::env(CHECK_SDC) {
  if { [catch {tee -variable text [list read_sdc $sdc]} message] } {
    fault 971 "$sdc does not read: $message"
    continue
  }
  set warnings [regexp -all -line {^\[WARNING} $text]
  if { $warnings > 0 } {
    fault 972 "$sdc gave warnings while reading ($warnings), as for a constraint that matches nothing"
  }
}

# unconstrained endpoints, unclocked registers, loops
# inputs that the constraints bound by set_max_delay alone (the top's asynchronous reset) are listed in CHECK_MAX_DELAY_INPUTS
set max_delay_inputs [expr { [info exists ::env(CHECK_MAX_DELAY_INPUTS)] ? $::env(CHECK_MAX_DELAY_INPUTS) : {} }]
set setup_clean [check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks]
tee -variable text {check_setup -verbose -no_input_delay}
set missing {}
foreach line [split $text \n] {
  if { [regexp {^\s+(\S+)$} $line -> port] && [get_ports -quiet $port] ne "" } {
    lappend missing $port
  }
}
foreach port $missing {
  if { $port ni $max_delay_inputs } {
    set setup_clean 0
    utl::warn FLW 980 "input $port has no input delay"
  }
}
if { !$setup_clean } {
  fault 973 "the constraints leave endpoints unconstrained or registers unclocked"
}

# legal placement
if { [catch {check_placement -verbose} message] } {
  fault 974 "illegal placement: $message"
}

# macros: fixed, inside the core (the top's tiles stand beside its rows, inside the die), upright or mirrored, apart
set area_name [expr { [info exists ::env(CHECK_MACRO_AREA)] ? $::env(CHECK_MACRO_AREA) : "core" }]
set area [expr { $area_name eq "die" ? [$block getDieArea] : [$block getCoreArea] }]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fault 975 "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$area xMin] || [$box yMin] < [$area yMin]
       || [$box xMax] > [$area xMax] || [$box yMax] > [$area yMax] } {
    fault 975 "macro $name reaches outside the $area_name"
  }
  if { [$inst getOrient] ni {R0 R180 MX MY} } {
    fault 975 "macro $name is turned to [$inst getOrient]"
  }
  foreach other [lrange $macros [expr { [lsearch -exact $macros $inst] + 1 }] end] {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fault 975 "macros $name and [$other getName] overlap"
    }
  }
}

# supply pins: each on a supply net of its own kind that reaches a port
set open {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { $kind ni {POWER GROUND} } {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne $kind || [llength [$net getBTerms]] == 0 } {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $open] > 0 } {
  fault 976 "[llength $open] of $supply_pins supply pins are not on a fed supply net, such as [lrange $open 0 4]"
}

# scan enables: each reached from scan_en over buffers and inverters
set reached {}
set scan_port [$block findBTerm scan_en]
set nets [expr { $scan_port == "NULL" ? {} : [list [$scan_port getNet]] }]
while { [llength $nets] > 0 } {
  set following {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if { $pin eq "SE" } {
        dict set reached [[$iterm getInst] getName] 1
      } elseif { $pin eq "A" && [regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master] } {
        set output [[$iterm getInst] findITerm Y]
        if { $output != "NULL" && [$output getNet] != "NULL" } {
          lappend following [$output getNet]
        }
      }
    }
  }
  set nets $following
}

# a spare flop with D, SI and SE all on its own cluster's tie net holds a constant, so it is counted apart
set spares 0
set enabled 0
set unreached {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SE] == "NULL" } {
    continue
  }
  set name [$inst getName]
  if { [regexp {^spare_(r\d+c\d+)_} $name -> cluster] } {
    set tied 0
    foreach pin {D SI SE} {
      set iterm [$inst findITerm $pin]
      if { $iterm != "NULL" && [$iterm getNet] != "NULL" && [[$iterm getNet] getName] eq "spare_${cluster}_tie_lo" } {
        incr tied
      }
    }
    if { $tied == 3 } {
      incr spares
      continue
    }
  }
  incr enabled
  if { ![dict exists $reached $name] } {
    lappend unreached $name
  }
}
utl::info FLW 970 "$spares spare flops left out, each tied on its cluster's tie net"
if { [llength $unreached] > 0 } {
  fault 977 "[llength $unreached] of $enabled scan flops and clock gates have a scan enable that scan_en does not reach, such as [lrange $unreached 0 2]"
}

if { $faults > 0 } {
  utl::error FLW 979 "[$block getName]: $faults faults in the placed design"
}
utl::info FLW 978 "[$block getName]: constraints, placement, [llength $macros] macros, $supply_pins supply pins and $enabled scan enables checked"
