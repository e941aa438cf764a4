# repair buffers of one database of the top, found by query, for flow/repair_classes.py
# BUFFERS_DB: the database; BUFFERS_OUT: the table to write; BUFFERS_NAMES_ONLY=1 writes the names alone, for the
# databases of the earlier stages, which tell the step that added each buffer.
# A repair buffer is an instance with a name that the layout tool gives the buffers of its repair commands. Each row
# gives the buffer's root (the driver found upstream through buffers) and what its output reaches downstream through
# buffers, each as kind:name with the bit index dropped: port (a die port), tile (a pin of a tile instance), si (a
# scan flop's scan input), reg (a flop's other inputs, by the flop's first hierarchy level), cell (any other cell,
# likewise) and tie.
read_db $::env(BUFFERS_DB)
set block [ord::get_db_block]
set names_only [expr { [info exists ::env(BUFFERS_NAMES_ONLY)] && $::env(BUFFERS_NAMES_ONLY) eq "1" }]
set repair_pattern {^(hold|coupled_hold|rebuffer|split|wire|max_cap|max_length|load_slew|gate_clone)[0-9]}

proc is_repair { inst } {
  return [regexp $::repair_pattern [$inst getName]]
}

# a buffer that the trace passes through: a repair or port buffer, or any cell of the kit's buffers
proc is_through { inst } {
  set master [[$inst getMaster] getName]
  if { [$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock] } { return 0 }
  return [expr { [string match BUF* $master] || [string match HB* $master] || [is_repair $inst] }]
}

proc module_of { inst } {
  set name [$inst getName]
  set first [lindex [split $name .] 0]
  if { $first eq $name } { return top }
  return $first
}

proc strip_index { name } {
  return [regsub {\[[0-9]+\]$} $name {}]
}

proc iterm_kind { iterm } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if { [$master isBlock] } { return "tile:[strip_index $pin]" }
  set cell [$master getName]
  if { [string match TIE* $cell] } { return "tie" }
  if { [string match SDF* $cell] && $pin eq "SI" } { return "si" }
  if { [string match SDF* $cell] || [string match DFF* $cell] || [string match DHL* $cell] || [string match DLL* $cell] } {
    return "reg:[module_of $inst]"
  }
  return "cell:[module_of $inst]"
}

proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } { return $iterm }
  }
  return "NULL"
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return "NULL"
}

# the driver of a net, upstream through buffers
proc root_of { net } {
  for { set depth 0 } { $depth < 1000 } { incr depth } {
    if { $net eq "NULL" } { return "none" }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } { return "port:[strip_index [$bterm getName]]" }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm; break }
    }
    if { $driver eq "NULL" } { return "none" }
    set inst [$driver getInst]
    if { ![is_through $inst] } { return [iterm_kind $driver] }
    set input [input_iterm $inst]
    if { $input eq "NULL" } { return "none" }
    set net [$input getNet]
  }
  return "loop"
}

# what a net reaches downstream through buffers, memoized by net
proc sinks_of { net } {
  if { $net eq "NULL" } { return {} }
  set key [$net getName]
  if { [info exists ::sinks_memo($key)] } { return $::sinks_memo($key) }
  set ::sinks_memo($key) {}
  set kinds {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } { lappend kinds "port:[strip_index [$bterm getName]]" }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { [is_through $inst] } {
      set output [output_iterm $inst]
      if { $output ne "NULL" } {
        lappend kinds {*}[sinks_of [$output getNet]]
      }
    } else {
      lappend kinds [iterm_kind $iterm]
    }
  }
  set kinds [lsort -unique $kinds]
  set ::sinks_memo($key) $kinds
  return $kinds
}

set units [expr { double([$block getDbUnitsPerMicron]) }]
set out [open $::env(BUFFERS_OUT) w]
if { $names_only } {
  puts $out "name"
} else {
  puts $out "name\tmaster\tx_um\ty_um\troot\tsinks"
}
set count 0
foreach inst [$block getInsts] {
  if { ![is_repair $inst] } { continue }
  incr count
  if { $names_only } {
    puts $out [$inst getName]
    continue
  }
  set input [input_iterm $inst]
  set output [output_iterm $inst]
  if { $input eq "NULL" || $output eq "NULL" } {
    utl::error FLW 980 "repair buffer [$inst getName] ([[$inst getMaster] getName]) has no signal input or output"
  }
  lassign [$inst getLocation] x y
  puts $out [format "%s\t%s\t%.2f\t%.2f\t%s\t%s" [$inst getName] [[$inst getMaster] getName] \
    [expr { $x / $units }] [expr { $y / $units }] [root_of [$input getNet]] [join [sinks_of [$output getNet]] ,]]
}
close $out
utl::info FLW 981 "$count repair buffers written to $::env(BUFFERS_OUT)"
