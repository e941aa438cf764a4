# port budgets from a held reference
# a budget counts from the neighbour's clock, which the reference register stands in for; under coupling its own clock
# wires would move the budget by their couplings, which belong to the chip's clock budget between blocks, so each
# budget is written out as a number from the reference's arrival as the timing without coupling gives it

proc reference_lines { file } {
  write_sdc -no_timestamp $file
  set channel [open $file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set lines {}
  foreach line [split $text "\n"] {
    if { [regexp {^set_(input|output)_delay } $line] } {
      lappend lines $line
    }
  }
  return $lines
}

# {kind value options pin ports} of each port delay; pin is empty where the delay counts from the clock's edge
proc reference_parse { line } {
  if { ![regexp {^set_(input|output)_delay (-?[0-9.eE+-]+) (.*) (\[get_ports (?:\{[^\}]*\}|\S+)\])$} $line -> kind value options ports] } {
    error "port delay not understood: $line"
  }
  set pin ""
  if { [regexp {^(.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$} $options -> before pin after] } {
    set options "$before$after"
  } elseif { [regexp {^(.*) -reference_pin \[get_pins ([^\] ]*)\](.*)$} $options -> before pin after] } {
    set options "$before$after"
  }
  return [list $kind $value $options $pin $ports]
}

# the arrival that a delay line takes at its reference pin: late for input -max and output -min, early otherwise
proc reference_side { kind options } {
  set late [expr { ($kind eq "input") == [regexp {(^| )-max( |$)} $options] }]
  return [expr { $late ? "max" : "min" }]
}

proc reference_arrival { pin side options } {
  set edge [expr { [regexp {(^| )-clock_fall( |$)} $options] ? "fall" : "rise" }]
  set value [get_property [get_pins $pin] arrival_${side}_$edge]
  if { ![string is double -strict $value] } {
    error "no clock arrival at the reference pin $pin"
  }
  return $value
}

# every port delay again, those with a reference pin as numbers; returns {pin side arrival} of each held reference
proc reference_hold { file } {
  set lines [reference_lines $file]
  set held {}
  set removals {}
  set commands {}
  foreach line $lines {
    lassign [reference_parse $line] kind value options pin ports
    lappend removals "unset_${kind}_delay [string map {" -add_delay" ""} $options] $ports"
    if { $pin eq "" } {
      lappend commands $line
      continue
    }
    set side [reference_side $kind $options]
    set arrival [reference_arrival $pin $side $options]
    dict set held "$pin $side" $arrival
    set number [expr { $kind eq "input" ? $value + $arrival : $value - $arrival }]
    lappend commands "set_${kind}_delay [format %.6f $number] $options $ports"
  }
  foreach command [concat $removals $commands] {
    uplevel #0 $command
  }
  if { [llength [reference_lines $file]] != [llength $lines] } {
    error "[llength $lines] port delays before the budgets were held, [llength [reference_lines $file]] after"
  }
  return $held
}

# the reference arrival that the port delays now imply, from each held number and its budget before
proc reference_used { file budgets } {
  set used {}
  foreach line [reference_lines $file] {
    lassign [reference_parse $line] kind value options pin ports
    set key [list $kind $options $ports]
    if { ![dict exists $budgets $key] } {
      continue
    }
    lassign [dict get $budgets $key] budget reference side
    if { $pin ne "" } {
      set arrival [reference_arrival $pin $side $options]
    } else {
      set arrival [expr { $kind eq "input" ? $value - $budget : $budget - $value }]
    }
    dict lappend used "$reference $side" $arrival
  }
  return $used
}

# {kind options ports} -> {budget pin side} of the delays with a reference pin
proc reference_budgets { file } {
  set budgets {}
  foreach line [reference_lines $file] {
    lassign [reference_parse $line] kind value options pin ports
    if { $pin ne "" } {
      dict set budgets [list $kind $options $ports] [list $value $pin [reference_side $kind $options]]
    }
  }
  return $budgets
}
