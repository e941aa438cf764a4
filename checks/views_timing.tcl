set script [file normalize [info script]]
set out $::env(VIEW_CHECK_DIR)

# ports by interface prefix, retire and flush together as in their budgets
proc group_name { port } {
  if { ![regexp {^[A-Za-z0-9]+_?} $port prefix] } {
    set prefix $port
  }
  if { $prefix in {rt_ fl_} } {
    return rt_/fl_
  }
  return $prefix
}

# one session: the worst slack of every port group, direction and check at one mode and corner
if { [info exists ::env(VIEW_ROLE)] } {
  set role $::env(VIEW_ROLE)
  set mode $::env(VIEW_MODE)
  set ::env(VIEW_LIBS) $::env(VIEW_[string toupper $::env(VIEW_CORNER)]_LIBS)
  source [file join [file dirname $script] .. flow read_layout.tcl]
  set sdc [string map [list "{mode}" $mode "{corner}" $corner] $::env(VIEW_[string toupper $role]_SDC)]
  set results [open $out/${mode}_${corner}_$role.txt w]
  puts $results [list sdc $sdc]

  sta::redirect_string_begin
  if { $role eq "signoff" } {
    set ::clock_tree_built 1
  }
  set failed [catch { read_sdc $sdc } error]
  set messages [sta::redirect_string_end]
  if { $failed } {
    append messages "Error: $error\n"
  }

  # parasitics again, since loads set after the first read are not timed until then
  sta::redirect_string_begin
  read_spef -corner $corner $::env(VIEW_SPEF)
  append messages [sta::redirect_string_end]
  foreach line [split $messages \n] {
    if { [regexp {^(Warning|Error)} $line] } {
      puts $results [list message $line]
    }
  }

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set groups {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if { $name in $clock_ports } {
      continue
    }
    # a port held by the mode's case analysis starts no path
    if { [sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] in {0 1} } {
      continue
    }
    set direction [dict get {input in output out} [get_property $port direction]]
    dict lappend groups [list [group_name $name] $direction] $port
  }

  # worst path of each group, from its inputs or to its outputs
  dict for {key ports} $groups {
    lassign $key group direction
    if { [llength $ports] == 1 } {
      set group [get_full_name [lindex $ports 0]]
    }
    set side [dict get {in -from out -to} $direction]
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach path_end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if { $worst eq "" || $slack < $worst } {
          set worst $slack
        }
      }
      puts $results [list slack $group $direction $check [llength $ports] $worst]
    }
  }
  close $results
  exit
}

# sign-off and hand-off sessions of every mode and corner, a few at a time
file mkdir $out
set sessions {}
foreach mode $::env(VIEW_MODES) {
  foreach corner $::env(VIEW_CORNERS) {
    foreach role {signoff handoff} {
      lappend sessions [list $mode $corner $role]
    }
  }
}
set failures {}
for {set first 0} {$first < [llength $sessions]} {incr first $::env(VIEW_JOBS)} {
  set running {}
  foreach session [lrange $sessions $first [expr { $first + $::env(VIEW_JOBS) - 1 }]] {
    lassign $session mode corner role
    set name ${mode}_${corner}_$role
    file delete $out/$name.txt
    set ::env(VIEW_ROLE) $role
    set ::env(VIEW_MODE) $mode
    set ::env(VIEW_CORNER) $corner
    lappend running $name [open "|[info nameofexecutable] -no_splash -exit -threads 1 $script >& $out/$name.log" w]
  }
  foreach {name channel} $running {
    if { [catch { close $channel } error] || ![file exists $out/$name.txt] } {
      lappend failures "$name session stopped, see $out/$name.log"
    }
  }
}
unset ::env(VIEW_ROLE) ::env(VIEW_MODE) ::env(VIEW_CORNER)

proc read_results { file } {
  set found [dict create sdc "" messages {} slacks {}]
  if { ![file exists $file] } {
    return $found
  }
  set channel [open $file]
  foreach line [split [read -nonewline $channel] \n] {
    switch [lindex $line 0] {
      sdc { dict set found sdc [lindex $line 1] }
      message { dict lappend found messages [lindex $line 1] }
      slack {
        lassign $line - group direction check count slack
        dict set found slacks [list $check $direction $group] [list $count $slack]
      }
    }
  }
  close $channel
  return $found
}

set tolerance 1.0
set no_path $::env(VIEW_NO_PATH)
set rows 0
set table [open $out/table.txt w]
puts [format "%-5s %-6s %-5s %-3s %-14s %5s %10s %10s %8s" mode corner check dir group ports signoff handoff diff]
puts $table [format "%-5s %-6s %-5s %-3s %-14s %5s %10s %10s %8s" mode corner check dir group ports signoff handoff diff]
foreach mode $::env(VIEW_MODES) {
  foreach corner $::env(VIEW_CORNERS) {
    set signoff [read_results $out/${mode}_${corner}_signoff.txt]
    set handoff [read_results $out/${mode}_${corner}_handoff.txt]
    puts "$mode $corner: sign-off [dict get $signoff sdc] through the helper, hand-off [dict get $handoff sdc]"
    foreach message [lsort -unique [dict get $signoff messages]] {
      if { [string match Error* $message] } {
        lappend failures "$mode $corner: error in the sign-off constraints: $message"
      } else {
        puts "  sign-off: $message"
      }
    }
    foreach message [lsort -unique [dict get $handoff messages]] {
      lappend failures "$mode $corner: message in the hand-off constraints: $message"
    }

    set keys [lsort -unique [concat [dict keys [dict get $signoff slacks]] [dict keys [dict get $handoff slacks]]]]
    foreach key $keys {
      lassign $key check direction group
      set label "$mode $corner $check $direction $group"
      lassign {- "" "" ""} count before after difference
      if { [dict exists $signoff slacks $key] } {
        lassign [dict get $signoff slacks $key] count before
      }
      if { [dict exists $handoff slacks $key] } {
        lassign [dict get $handoff slacks $key] count after
      }
      if { ![dict exists $signoff slacks $key] || ![dict exists $handoff slacks $key] } {
        lappend failures "$label: the group is timed on one side only"
      } elseif { $before eq "" || $after eq "" } {
        set listed [expr { "$mode/$check/$direction/$group" in $no_path }]
        if { $before ne "" || $after ne "" } {
          lappend failures "$label: no path in the [expr { $before eq "" ? "sign-off" : "hand-off" }] constraints"
        } elseif { !$listed } {
          lappend failures "$label: no path in either"
        }
      } else {
        set difference [format %.3f [expr { $after - $before }]]
        if { $difference == 0 } {
          set difference 0.000
        }
        set before [format %.3f $before]
        set after [format %.3f $after]
        if { abs($difference) > $tolerance } {
          lappend failures "$label: slacks differ by $difference ps (sign-off $before, hand-off $after)"
        }
      }
      if { $before eq "" } {
        set before none
      }
      if { $after eq "" } {
        set after none
      }
      set line [format "%-5s %-6s %-5s %-3s %-14s %5s %10s %10s %8s" $mode $corner $check $direction $group $count \
        $before $after $difference]
      puts $line
      puts $table $line
      incr rows
    }
    if { ![llength $keys] } {
      lappend failures "$mode $corner: no port group was timed"
    }
  }
}
close $table

foreach failure $failures {
  puts "FAIL views timing: $failure"
}
if { [llength $failures] } {
  exit 1
}
puts "PASS views timing: $rows port groups within $tolerance ps of the sign-off's, table in $out/table.txt"
