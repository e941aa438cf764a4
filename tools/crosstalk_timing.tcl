foreach library $::env(XT_LIBS) {
  read_liberty $library
}

# a level from its routed database, as the repairs on it read it; flat timing links both netlists
# the database keeps the flow's aim at the coupling model, which the plain timing must not have
if { [info exists ::env(XT_DB)] && $::env(XT_DB) ne "" } {
  read_db $::env(XT_DB)
  set_signoff_aim -off
  set_signoff_parts -reset
} else {
  foreach netlist $::env(XT_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(XT_TOP)
}

set blocks {}
if { [info exists ::env(XT_BLOCK)] && $::env(XT_BLOCK) ne "" } {
  set blocks [get_cells -filter "ref_name == $::env(XT_BLOCK)" *]
  if { ![llength $blocks] } {
    utl::error FLW 960 "no instance of $::env(XT_BLOCK) in $::env(XT_TOP)"
  }
}

# the block's files go into each instance
proc read_parasitics { clocks_only args } {
  foreach block $::blocks {
    set file [expr { $clocks_only ? $::env(XT_BLOCK_CLOCK_SPEF) : $::env(XT_BLOCK_SPEF) }]
    read_spef -keep_capacitive_coupling {*}$args -path [get_full_name $block] $file
  }
  read_spef -keep_capacitive_coupling {*}$args [expr { $clocks_only ? $::env(XT_CLOCK_SPEF) : $::env(XT_SPEF) }]
}

read_parasitics 0
set ::clock_tree_built 1
read_sdc $::env(XT_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] coupled_reference.tcl]

proc coupled_on {} {
  read_parasitics 1 -max -coupling_reduction_factor 2
  read_parasitics 1 -min -coupling_reduction_factor 0
  set_signoff_aim
  set_signoff_parts -fitted_terms 0 -layout 0
}

proc coupled_off {} {
  set_signoff_aim -off
  set_signoff_parts -reset
  read_parasitics 1
}


# worst slack of each port's paths, by check
proc port_slacks { checks } {
  set slacks {}
  foreach min_max $checks {
    foreach port [all_inputs -no_clocks] {
      set ends [find_timing_paths -path_delay $min_max -from $port -group_path_count 1 -endpoint_path_count 1]
      dict set slacks "$min_max [get_full_name $port]" [lsort -real [lmap path_end $ends { $path_end slack }]]
    }
    foreach port [all_outputs] {
      set ends [find_timing_paths -path_delay $min_max -to $port -group_path_count 1 -endpoint_path_count 1]
      dict set slacks "$min_max [get_full_name $port]" [lsort -real [lmap path_end $ends { $path_end slack }]]
    }
  }
  return $slacks
}

# nets of a register's clock, from its clock pin back to the clock port
proc clock_nets { clock_pin } {
  set nets {}
  set pin [get_pins $clock_pin]
  while { 1 } {
    set net [get_nets -quiet -of_objects $pin]
    if { ![llength $net] } {
      break
    }
    lappend nets [get_full_name $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      break
    }
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if { [llength $inputs] > 1 } {
      set inputs [get_pins -quiet [get_full_name $cell]/CLK]
    }
    if { [llength $inputs] != 1 } {
      break
    }
    set pin $inputs
  }
  return $nets
}
set figures [open $::env(XT_FIGURES) w]
set report [open $::env(XT_REPORT) w]
set unit 1e-12

# wire and coupled capacitance of all nets, the blocks' by their paths included
with_output_to_variable text { report_net_couplings -digits 4 }
# couplings whose other net the report cannot name (in flat timing those of the top's nets) count as coupled too
if { ![regexp {Wires have ([0-9.eE+-]+) fF, coupled ([0-9.eE+-]+), unnamed ([0-9]+\.?[0-9]*)} $text -> wire_sum coupled_sum unnamed_sum] } {
  utl::error FLW 961 "no sums in report_net_couplings: $text"
}
puts $figures [format "coupling %s %.1f %.1f %d %.1f" $::env(XT_TOP) $wire_sum $coupled_sum [llength $blocks] $unnamed_sum]

proc worst { min_max } {
  with_output_to_variable text { report_worst_slack -$min_max -digits 3 }
  set value [lindex $text end]
  if { ![string is double -strict $value] } {
    utl::error FLW 962 "report_worst_slack -$min_max gave '$text'"
  }
  return $value
}

proc failing { min_max } {
  return [find_timing_paths -path_delay $min_max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
}

# the pins of a path, each with its edge, and their arrivals
proc path_points { path_end } {
  set points {}
  foreach point [$path_end points] {
    lappend points [list [get_full_name [$point pin]] [$point edge] [$point arrival]]
  }
  return $points
}

# the same path timed again: from its start (a port, or a register by its output) through each pin on the same
# edge to its end
proc same_path { min_max points } {
  set args {}
  set last [expr { [llength $points] - 1 }]
  for { set index 0 } { $index <= $last } { incr index } {
    lassign [lindex $points $index] pin edge
    set direction [expr { $edge eq "^" ? "rise" : "fall" }]
    if { $index == 0 } {
      if { [llength [get_ports -quiet $pin]] } {
        lappend args -${direction}_from $pin
      } else {
        lappend args -from [get_cells -of_objects [get_pins $pin]] -${direction}_through $pin
      }
    } elseif { $index == $last } {
      lappend args -${direction}_to $pin
    } else {
      lappend args -${direction}_through $pin
    }
  }
  set found [lindex [find_timing_paths -path_delay $min_max {*}$args] 0]
  if { $found eq "" } {
    return ""
  }
  set found_pins [lmap point [path_points $found] { lindex $point 0 }]
  if { $found_pins ne [lmap point $points { lindex $point 0 }] } {
    utl::error FLW 965 "the path from [lindex $points 0 0] to [lindex $points end 0] was timed again on other pins"
  }
  return $found
}

# launching clock, data and capturing clock of a path end: the launching clock's arrival at the register's clock
# pin (0 from a port, whose delay counts from its reference pin), the time from there to the end, the capturing
# clock's latency and the pessimism given back
proc sides { min_max path_end } {
  set points [$path_end points]
  set start [lindex $points 0]
  set launch 0.0
  set clock_pin [get_pins -quiet [get_full_name [get_cells -quiet -of_objects [$start pin]]]/CLK]
  if { [llength $clock_pin] } {
    set launch [expr { [get_property $clock_pin arrival_${min_max}_rise] * $::unit }]
  }
  set end [[lindex $points end] arrival]
  if { [llength $clock_pin] } {
    set data [expr { $end - $launch }]
  } else {
    set data [expr { $end - [$start arrival] }]
  }
  return [list $launch $data [$path_end target_clk_delay] [$path_end check_crpr] [$path_end slack]]
}


proc ps { value } {
  return [format %.3f [expr { $value / $::unit }]]
}

set checks $::env(XT_CHECKS)
set constraints $::env(XT_FIGURES).sdc
set budgets [reference_budgets $constraints]
set plain_reference {}
dict for {key value} $budgets {
  lassign $value budget pin side
  dict set plain_reference "$pin $side" [reference_arrival $pin $side [lindex $key 1]]
}

# budgets as numbers from the reference's arrival without coupling, since a budget stands for the neighbour's clock,
# whose coupling belongs to the chip's clock budget between blocks; the earlier form leaves them on the pin
set held [expr { ![info exists ::env(XT_REFERENCE)] || $::env(XT_REFERENCE) ne "moving" }]
if { $held } {
  set before [port_slacks $checks]
  reference_hold $constraints
  set after [port_slacks $checks]
  dict for {key slacks} $before {
    set again [dict get $after $key]
    if { [llength $slacks] != [llength $again] } {
      utl::error FLW 966 "port $key: [llength $slacks] path groups with the reference pin, [llength $again] with its arrival as a number"
    }
    foreach slack $slacks other $again {
      if { abs($slack - $other) > 0.01 } {
        utl::error FLW 967 "port $key: slack $slack with the reference pin, $other with its arrival as a number"
      }
    }
  }
  puts $figures "held [dict size $before] [dict size $plain_reference]"
}

foreach min_max $checks {
  set plain_ws($min_max) [worst $min_max]
  set plain_failing($min_max) [llength [failing $min_max]]
}
coupled_on

# reference arrivals as each timing counts the budgets from them
dict for {key arrivals} [reference_used $constraints $budgets] {
  lassign $key pin side
  set own [reference_arrival $pin $side {}]
  puts $figures [format "reference %s %.3f %.3f %.3f %.3f %s" $side [dict get $plain_reference $key] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $own $pin]
}
# every end that fails under coupling, with its start
foreach min_max $checks {
  set coupled_ws($min_max) [worst $min_max]
  set ends [failing $min_max]
  set coupled_failing($min_max) [llength $ends]
  foreach path_end $ends {
    puts $figures "fail $min_max [ps [$path_end slack]] [get_full_name [[lindex [$path_end points] 0] pin]] [get_full_name [$path_end pin]]"
  }
}
foreach min_max $checks {
  puts $figures [format "slack %s %.3f %.3f %d %d" $min_max $plain_ws($min_max) $coupled_ws($min_max) \
    $plain_failing($min_max) $coupled_failing($min_max)]
}

# the worst paths under coupling, their stages against the same paths timed plain, and the worst path between
# registers for the sides that each timing moved
foreach min_max $checks {
  set ends [find_timing_paths -path_delay $min_max -group_path_count $::env(XT_PATHS) -endpoint_path_count 1 -sort_by_slack]
  set kept {}
  foreach path_end $ends {
    lappend kept [list [path_points $path_end] [sides $min_max $path_end]]
    foreach point [$path_end points] {
      set object [$point pin]
      if { [llength [get_pins -quiet [get_full_name $object]]] && [get_property $object direction] ne "output" } {
        continue
      }
      set net [get_nets -quiet -of_objects $object]
      if { [llength $net] } {
        set victims([get_full_name $net]) 1
      }
    }
  }
  set registers ""
  foreach path_end [find_timing_paths -path_delay $min_max -from [all_registers -clock_pins] \
    -to [all_registers -data_pins] -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    if { [$path_end path_group_name] eq $::env(XT_CLOCK) } {
      set registers $path_end
      break
    }
  }
  set register_points {}
  if { $registers ne "" } {
    set register_points [path_points $registers]
    set register_sides [sides $min_max $registers]
    with_output_to_variable text { report_checks -path_delay $min_max -from [get_cells -of_objects [get_pins [lindex $register_points 0 0]]] \
      -to [lindex $register_points end 0] -format full_clock_expanded -digits 1 -fields {cap slew} }
    puts $report "coupled, $min_max, worst between registers:\n$text"
  }
  with_output_to_variable text { report_checks -path_delay $min_max -format full_clock_expanded -digits 1 -fields {cap slew} }
  puts $report "coupled, $min_max, worst:\n$text"

  coupled_off
  if { [llength $register_points] } {
    set plain_registers [same_path $min_max $register_points]
    if { $plain_registers eq "" } {
      utl::error FLW 963 "the register path from [lindex $register_points 0 0] to [lindex $register_points end 0] is not found without coupling"
    }
    set line "sides $min_max"
    foreach plain_side [sides $min_max $plain_registers] coupled_side $register_sides {
      append line " [ps $plain_side] [ps $coupled_side]"
    }
    puts $figures "$line [lindex $register_points 0 0] [lindex $register_points end 0]"
    with_output_to_variable text { report_checks -path_delay $min_max -from [get_cells -of_objects [get_pins [lindex $register_points 0 0]]] \
      -to [lindex $register_points end 0] -format full_clock_expanded -digits 1 -fields {cap slew} }
    puts $report "plain, $min_max, worst between registers under coupling:\n$text"
  }
  foreach item $kept {
    lassign $item points coupled_sides
    set path_end [same_path $min_max $points]
    if { $path_end eq "" } {
      puts $figures "lost $min_max [lindex $points 0 0] [lindex $points end 0]"
      continue
    }
    set plain_points [path_points $path_end]
    set plain_sides [sides $min_max $path_end]
    puts $figures "path $min_max [ps [lindex $plain_sides 4]] [ps [lindex $coupled_sides 4]] [ps [lindex $plain_sides 0]] \
[ps [lindex $coupled_sides 0]] [ps [lindex $plain_sides 2]] [ps [lindex $coupled_sides 2]] [lindex $points 0 0] [lindex $points end 0]"
    # each net's stage: its driver's arc and its wire, from the driver's input to the next pin on the path
    set count [llength $points]
    for { set index 0 } { $index < $count - 1 } { incr index } {
      set pin [lindex $points $index 0]
      set object [get_pins -quiet $pin]
      if { [llength $object] } {
        if { [get_property $object direction] ne "output" } {
          continue
        }
        set net [get_nets -quiet -of_objects $object]
        set before [expr { $index > 0 ? $index - 1 : $index }]
      } else {
        set net [get_nets -quiet -of_objects [get_ports $pin]]
        set before $index
      }
      if { ![llength $net] } {
        continue
      }
      set next [expr { $index + 1 }]
      set change [expr { ([lindex $points $next 2] - [lindex $plain_points $next 2]) \
        - ([lindex $points $before 2] - [lindex $plain_points $before 2]) }]
      puts $figures "stage $min_max [get_full_name $net] [ps $change] $pin [lindex $points end 0]"
    }
  }
  coupled_on
}

# coupled capacitance and main aggressors of the nets on the worst paths
foreach net [lsort [array names victims]] {
  with_output_to_variable text { report_net_couplings -digits 4 $net }
  set aggressors {}
  set total ""
  foreach line [split $text "\n"] {
    if { [regexp {^Net \S+: ([0-9.eE+-]+) fF, coupled ([0-9.eE+-]+)} $line -> net_wire net_coupled] } {
      set total [list $net_wire $net_coupled]
    } elseif { [regexp {^\s+(\S+)\s+([0-9.eE+-]+)$} $line -> other cap] } {
      lappend aggressors [list $other $cap]
    }
  }
  if { $total eq "" } {
    continue
  }
  set aggressors [lrange [lsort -real -decreasing -index 1 $aggressors] 0 2]
  puts $figures [format "net %s %.4f %.4f %s" $net {*}$total [join [lmap item $aggressors { join $item = }] ,]]
}
# port paths timed with every clock net coupled but their own register's, and with the data model off, so that
# nothing on the path is coupled; with the budgets held they must time as without coupling
proc spef_subset { source target names } {
  set channel [open $source]
  set text [read $channel]
  close $channel
  set first [string first "\n*D_NET " $text]
  set header [string range $text 0 $first]
  set index {}
  foreach line [split $header "\n"] {
    if { [regexp {^\*([0-9]+) (\S+)$} $line -> number name] } {
      dict set index [regsub -all {\\(.)} $name {\1}] $number
    }
  }
  set channel [open $target w]
  puts -nonewline $channel $header
  foreach name $names {
    set key [expr { [dict exists $index $name] ? "*[dict get $index $name]" : $name }]
    set start [string first "\n*D_NET $key " $text]
    if { $start < 0 } {
      utl::error FLW 968 "net $name is not in $source"
    }
    set end [string first "\n*END" $text $start]
    puts -nonewline $channel [string range $text $start+1 $end+5]
  }
  puts $channel ""
  close $channel
}

set picked {}
foreach min_max $checks {
  foreach {from to} [list [all_inputs -no_clocks] [all_registers -data_pins] [all_registers -clock_pins] [all_outputs]] {
    set count 0
    foreach path_end [find_timing_paths -path_delay $min_max -from $from -to $to -group_path_count 200 \
      -endpoint_path_count 1 -sort_by_slack] {
      set points [path_points $path_end]
      set pins [lmap point $points { lindex $point 0 }]
      if { [llength [lsearch -all -regexp $pins {/.*/}]] } {
        continue
      }
      lappend picked [list $min_max $points]
      if { [incr count] == $::env(XT_BARE) } {
        break
      }
    }
  }
}
set own_clock {}
foreach item $picked {
  lassign $item min_max points
  foreach pin [list [lindex $points 0 0] [lindex $points end 0]] {
    if { ![llength [get_pins -quiet $pin]] } {
      continue
    }
    # a register's clock pin, or a tile's
    set cell [get_full_name [get_cells -of_objects [get_pins $pin]]]
    foreach name {CLK clk} {
      set clock_pin [get_pins -quiet $cell/$name]
      if { [llength $clock_pin] } {
        foreach net [clock_nets $clock_pin] {
          dict set own_clock $net 1
        }
        break
      }
    }
  }
}
coupled_off
set bare_plain {}
foreach item $picked {
  lassign $item min_max points
  set path_end [same_path $min_max $points]
  lappend bare_plain [expr { $path_end eq "" ? "" : [$path_end slack] }]
}
read_parasitics 1 -max -coupling_reduction_factor 2
read_parasitics 1 -min -coupling_reduction_factor 0
set own_spef $::env(XT_FIGURES).own.spef
spef_subset $::env(XT_CLOCK_SPEF) $own_spef [dict keys $own_clock]
read_spef -keep_capacitive_coupling $own_spef
foreach item $picked plain $bare_plain {
  lassign $item min_max points
  set path_end [same_path $min_max $points]
  if { $plain eq "" || $path_end eq "" } {
    puts $figures "lost $min_max [lindex $points 0 0] [lindex $points end 0]"
    continue
  }
  puts $figures "bare $min_max [ps $plain] [ps [$path_end slack]] [lindex $points 0 0] [lindex $points end 0]"
}
puts $figures "done"
close $figures
close $report
