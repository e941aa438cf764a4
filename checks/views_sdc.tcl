set script [file normalize [info script]]
set out $::env(VIEW_CHECK_DIR)

# one session of a role at one corner: constraints read, then the worst path of every group and check type
if { [info exists ::env(VIEW_ROLE)] } {
  source [file join [file dirname $script] .. flow read_layout.tcl]
  set role $::env(VIEW_ROLE)
  if { $role eq "original" } {
    set ::clock_tree_built 1
    set sdc $::env(VIEW_SDC_ORIGINAL)
  } else {
    set sdc $::env(VIEW_SDC)
  }
  set results [open $out/$role.txt w]

  sta::redirect_string_begin
  set failed [catch { read_sdc $sdc } error]
  set messages [sta::redirect_string_end]
  if { $failed } {
    append messages "Error: $error\n"
  }

  # parasitics again, since loads set after the first read are not timed until then
  sta::redirect_string_begin
  read_spef -corner $corner $::env(VIEW_SPEF)
  foreach delay {max min} {
    report_checks -path_delay $delay -group_path_count 1 -format full -digits 2
  }
  set report [sta::redirect_string_end]

  foreach line [split $messages$report \n] {
    if { [regexp {^(Warning|Error)} $line] } {
      puts $results [list message $line]
    }
  }
  foreach line [split $report \n] {
    switch -regexp -matchvar match -- $line {
      {^Startpoint: (\S+)} { set start [lindex $match 1] }
      {^Endpoint: (\S+)} { set end [lindex $match 1] }
      {^Path Group: (.+)$} { set group [lindex $match 1] }
      {^Path Type: (\S+)} { set type [dict get {max setup min hold} [lindex $match 1]] }
      {^\s*(-?[0-9.]+)\s+slack \(} {
        puts $results [list path $corner $type $group $start $end [lindex $match 1]]
      }
    }
  }
  close $results
  exit
}

# both sessions side by side
file mkdir $out
set sessions {}
foreach role {original standalone} {
  file delete $out/$role.txt
  set ::env(VIEW_ROLE) $role
  lappend sessions $role [open "|[info nameofexecutable] -no_splash -exit $script >& $out/$role.log" w]
}
unset ::env(VIEW_ROLE)
set failures {}
foreach {role session} $sessions {
  if { [catch { close $session } error] || ![file exists $out/$role.txt] } {
    lappend failures "$role session stopped, see $out/$role.log"
  }
}

proc read_results { file } {
  set found [dict create messages {} paths {}]
  if { ![file exists $file] } {
    return $found
  }
  set channel [open $file]
  foreach line [split [read -nonewline $channel] \n] {
    if { [lindex $line 0] eq "message" } {
      dict lappend found messages [lindex $line 1]
    } else {
      lassign $line - corner type group start end slack
      dict set found paths [list $corner $type $group] [list $start $end $slack]
    }
  }
  close $channel
  return $found
}
set original [read_results $out/original.txt]
set standalone [read_results $out/standalone.txt]

puts "original   $::env(VIEW_SDC_ORIGINAL)"
puts "standalone $::env(VIEW_SDC)"
foreach message [lsort -unique [dict get $original messages]] {
  puts "original: $message"
}
foreach message [dict get $standalone messages] {
  lappend failures "warning in the standalone constraints: $message"
}

# worst paths, original first
puts [format "%-6s %-6s %-12s %10s %10s  %s" corner check group original standalone "startpoint -> endpoint"]
set keys [lsort -unique [concat [dict keys [dict get $original paths]] [dict keys [dict get $standalone paths]]]]
foreach key $keys {
  lassign $key corner type group
  lassign {- - -} start end slack
  lassign {- - -} other_start other_end other_slack
  if { [dict exists $original paths $key] } {
    lassign [dict get $original paths $key] start end slack
  }
  if { [dict exists $standalone paths $key] } {
    lassign [dict get $standalone paths $key] other_start other_end other_slack
  }
  puts [format "%-6s %-6s %-12s %10s %10s  %s -> %s" $corner $type $group $slack $other_slack $start $end]
  if { $other_start ne $start || $other_end ne $end } {
    puts [format "%-38s standalone  %s -> %s" "" $other_start $other_end]
    lappend failures "$corner $type $group: the worst path differs"
  } elseif { abs($other_slack - $slack) > 0.01 } {
    lappend failures "$corner $type $group: slack $slack ps in the original, $other_slack ps standalone"
  }
}
if { ![llength $keys] } {
  lappend failures "no path was reported"
}

foreach failure $failures {
  puts "FAIL standalone SDC: $failure"
}
if { [llength $failures] } {
  exit 1
}
puts "PASS standalone SDC: [llength $keys] worst paths alike, no warning"
