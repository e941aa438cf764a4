# the layout without the flow's written constraints, whose driving cells name the slow corner's library
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(COUPLED_DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(COUPLED_LAYER_RC)] && $::env(COUPLED_LAYER_RC) ne "" } {
  source $::env(COUPLED_LAYER_RC)
}
set ::clock_tree_built 1
set block [ord::get_db_block]
set folder [file join $::env(RESULTS_DIR) coupled_$::env(COUPLED_CORNER)]
file mkdir $folder

# extracted before the libraries are read, as the crosstalk check extracts
extract_parasitics -pairs -coupling_threshold 0 -ext_model_file $::env(RCX_RULES)
write_spef [file join $folder all.spef]
set clock_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    lappend clock_nets [$net getName]
  }
}
write_spef -nets [get_nets $clock_nets] [file join $folder clock.spef]

proc coupled_timing { folder } {
  set_signoff_aim -off
  read_spef -keep_capacitive_coupling [file join $folder all.spef]

  # constraints again on the extracted wires, as the sign-off reads them
  # scan_en is held in each sign-off mode, so its own paths are timed by neither
  read_sdc $::env(COUPLED_SDC)
  set_propagated_clock [all_clocks]
  set_false_path -hold -from [get_ports scan_en]
  reference_hold [file join $folder constraints.sdc]
  read_spef -keep_capacitive_coupling -max -coupling_reduction_factor 2 [file join $folder clock.spef]
  read_spef -keep_capacitive_coupling -min -coupling_reduction_factor 0 [file join $folder clock.spef]
  set_signoff_aim
  set_signoff_parts -fitted_terms 0 -layout 0 -noise_cures 0
}

# ends below a margin, each with its start and, for setup, the cells and nets of its path
proc write_ends { file margin checks } {
  set channel [open $file w]
  foreach min_max $checks {
    foreach path_end [find_timing_paths -path_delay $min_max -slack_max $margin \
                        -group_path_count 100000 -endpoint_path_count 1] {
      set nets {}
      set cells {}
      if { $min_max eq "max" } {
        foreach pin [[$path_end path] pins] {
          set net [get_nets -quiet -of_objects $pin]
          if { [llength $net] } {
            lappend nets [get_full_name $net]
          }
          if { ![llength [get_ports -quiet [get_full_name $pin]]] } {
            lappend cells [get_full_name [get_cells -of_objects $pin]]
          }
        }
      }
      puts $channel [list $min_max [format %.3f [expr { [$path_end slack] * 1e12 }]] \
        [get_full_name [[lindex [$path_end points] 0] pin]] [get_full_name [$path_end pin]] [lsort -unique $nets] \
        [lsort -unique $cells]]
    }
  }
  close $channel
}

# larger cells of the same kind and threshold on each setup path below the margin, where the path's end gains
proc upsize_paths { margin } {
  set changed 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 2000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set end [$path_end pin]
    set points [$path_end points]
    set stages {}
    for { set index 0 } { $index < [llength $points] - 1 } { incr index } {
      set pin [[lindex $points $index] pin]
      if { [llength [get_ports -quiet [get_full_name $pin]]] || [get_property $pin direction] ne "output" } {
        continue
      }
      set delay [expr { [[lindex $points $index+1] arrival] - [[lindex $points [expr { max($index - 1, 0) }]] arrival] }]
      lappend stages [list $delay [get_cells -of_objects $pin]]
    }
    foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 2] {
      set slack [get_property $end slack_max]
      if { $slack >= $margin } {
        break
      }
      set cell [lindex $stage 1]
      set master [get_property $cell ref_name]
      if { [string match ICG* $master] || ![regexp {^([A-Z0-9]+)x([0-9p]+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> kind size fast vt] } {
        continue
      }
      # the smallest that meets the margin, else the one that gains most
      set area [get_property [get_lib_cells -of_objects $cell] area]
      set sizes {}
      foreach candidate [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$vt] {
        if { [get_property $candidate area] > $area && ![get_property $candidate dont_use] } {
          lappend sizes [list [get_property $candidate area] [get_name $candidate]]
        }
      }
      set best $master
      foreach size [lsort -real -index 0 $sizes] {
        set name [lindex $size 1]
        replace_cell $cell $name
        set after [get_property $end slack_max]
        if { $after > $slack + 0.5 } {
          set slack $after
          set best $name
        }
        if { $slack >= $margin } {
          break
        }
      }
      replace_cell $cell $best
      if { $best ne $master } {
        incr changed
      }
    }
  }
  return $changed
}

# a delay cell on each hold path below the margin, at the pin nearest its end where the setup paths through that
# pin at the slow corner (by that corner's list: {slack nets cells} of each path; pins on none have at least keep)
# take the cell's delay times the factor by which the slow corner is slower, the least cell that meets the margin
proc pin_room { pin paths keep } {
  set net [get_full_name [get_nets -of_objects $pin]]
  set cell [get_full_name [get_cells -of_objects $pin]]
  set room $keep
  foreach path $paths {
    lassign $path slack nets cells
    if { $slack < $room && [dict exists $nets $net] && [dict exists $cells $cell] } {
      set room $slack
    }
  }
  return $room
}

proc pad_hold_ends { margin paths keep factor cells most } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set padded 0
  set left 0
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 \
                      -sort_by_slack] {
    if { $padded >= $most } {
      incr left
      continue
    }
    set name [get_full_name [$path_end pin]]
    set end [get_ports -quiet $name]
    if { ![llength $end] } {
      set end [get_pins $name]
    }
    set slack [get_property $end slack_min]
    if { $slack >= $margin } {
      continue
    }
    # cell inputs from the end back; a delay cell cannot drive a port's load, so at an output the first is the
    # port's buffer's input
    set candidates {}
    foreach pin [lrange [[$path_end path] pins] 0 end-1] {
      if { [llength [get_ports -quiet [get_full_name $pin]]] || [get_property $pin direction] ne "input" } {
        continue
      }
      if { [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_sequential] && $pin ne $end } {
        break
      }
      lappend candidates $pin
    }
    set done 0
    foreach load $candidates {
      set allowed [expr { [pin_room $load $paths $keep] / $factor }]
      if { $margin - $slack > $allowed } {
        continue
      }
      set place [[$block findInst [get_full_name [get_cells -of_objects $load]]] getLocation]
      set instance [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $load -buffer_name coupled_hold \
        -net_name coupled_hold -location [lmap value $place { expr { double($value) / $units } }]]
      # the changed nets lose their extracted wires until the next extraction; a short wire each stands in
      set_load 1.0 [get_nets -of_objects [get_pins [get_full_name $instance]/A]]
      set_load 0.3 [get_nets -of_objects [get_pins [get_full_name $instance]/Y]]
      set chosen ""
      foreach cell $cells {
        replace_cell $instance $cell
        set gain [expr { [get_property $end slack_min] - $slack }]
        if { $gain > $allowed } {
          break
        }
        set chosen $cell
        if { $slack + $gain >= $margin } {
          break
        }
      }
      if { $chosen eq "" } {
        remove_buffers $instance
        continue
      }
      replace_cell $instance $chosen
      set done 1
      break
    }
    incr padded $done
    incr left [expr { 1 - $done }]
  }
  utl::info FLW 976 "hold under coupling: $padded ends padded, $left left for the setup that they need or over the count"
}

source [file join [file dirname [info script]] coupled_reference.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_dont_use $::env(DONT_USE_CELLS)
if { [info exists ::env(COUPLED_ENDS)] && $::env(COUPLED_ENDS) ne "" } {
  coupled_timing $folder
  write_ends $::env(COUPLED_ENDS) $::env(COUPLED_ENDS_MARGIN) {max min}
  exit
}

set margins [lmap name {COUPLED_SETUP_MARGIN COUPLED_HOLD_MARGIN COUPLED_UNPAD} {
  expr { [info exists ::env($name)] ? [string trim $::env($name)] : "" }
}]
if { $margins eq {{} {} {}} } {
  utl::info FLW 979 "no repair under coupling at $::env(COUPLED_CORNER)"
  file copy -force [file join $::env(RESULTS_DIR) $::env(COUPLED_DB_IN)] $::env(COUPLED_DB_OUT)
  file copy -force $::env(COUPLED_SPEF_IN) $::env(COUPLED_SPEF_OUT)
  exit
}

coupled_timing $folder
with_output_to_variable text { report_worst_slack -max -digits 1 }
utl::info FLW 984 "coupled setup before the stage at $::env(COUPLED_CORNER): [lindex $text end] ps"
with_output_to_variable text { report_worst_slack -min -digits 1 }
utl::info FLW 983 "coupled hold before the stage at $::env(COUPLED_CORNER): [lindex $text end] ps"

# repairs on the routed layout
remove_fillers
set before [llength [$block getInsts]]
global_route -start_incremental

# delay cells of another corner's session taken out of the setup paths below the margin here
if { [info exists ::env(COUPLED_UNPAD)] && $::env(COUPLED_UNPAD) ne "" } {
  set padding {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $::env(COUPLED_UNPAD) -group_path_count 100000 \
                      -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if { [llength $cell] && [string match coupled_hold* [get_full_name $cell]] } {
        dict set padding [get_full_name $cell] 1
      }
    }
  }
  if { [dict size $padding] } {
    remove_buffers [get_cells [dict keys $padding]]
  }
  utl::info FLW 975 "[dict size $padding] delay cells taken out of setup paths below $::env(COUPLED_UNPAD) ps"
}

if { [info exists ::env(COUPLED_SETUP_MARGIN)] && $::env(COUPLED_SETUP_MARGIN) ne "" } {
  utl::info FLW 977 "coupled setup stage: [upsize_paths $::env(COUPLED_SETUP_MARGIN)] cells made larger"
}
if { [info exists ::env(COUPLED_HOLD_MARGIN)] && $::env(COUPLED_HOLD_MARGIN) ne "" } {
  set freed {}
  foreach pattern $::env(COUPLED_HOLD_CELLS) {
    foreach cell [get_lib_cells -quiet */$pattern] {
      lappend freed $cell
    }
  }
  unset_dont_use $freed
  # a corner's session sees no other corner's setup, so there each end gets its own delay cell within what the slow
  # corner's list leaves; the repair's own moves could put a delay cell in place of a buffer on a setup path
  if { [info exists ::env(COUPLED_SETUP_PATHS)] && $::env(COUPLED_SETUP_PATHS) ne "" } {
    set paths {}
    set channel [open $::env(COUPLED_SETUP_PATHS)]
    foreach line [split [read -nonewline $channel] "\n"] {
      lassign $line min_max slack start end nets cells
      if { $min_max eq "max" } {
        set net_set {}
        foreach net $nets {
          dict set net_set $net 1
        }
        set cell_set {}
        foreach cell $cells {
          dict set cell_set $cell 1
        }
        lappend paths [list $slack $net_set $cell_set]
      }
    }
    close $channel
    pad_hold_ends $::env(COUPLED_HOLD_MARGIN) $paths $::env(COUPLED_SETUP_KEEP) $::env(COUPLED_SETUP_FACTOR) \
      [lmap cell $freed { get_name $cell }] $::env(COUPLED_HOLD_MOST)
  } else {
    repair_timing -hold -hold_margin $::env(COUPLED_HOLD_MARGIN) -verbose
  }
  set_dont_use $freed
}
detailed_placement
global_route -end_incremental
utl::info FLW 982 "coupled stage at $::env(COUPLED_CORNER): [expr { [llength [$block getInsts]] - $before }] cells added"
set_signoff_aim -off
detailed_route -output_drc [file join $::env(REPORTS_DIR) coupled_$::env(COUPLED_CORNER)_drc.rpt]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the database keeps the flow's aim at the coupling model, as it came
set_signoff_aim
set_signoff_parts -fitted_terms 0 -layout 0 -noise_cures 0
write_db $::env(COUPLED_DB_OUT)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(COUPLED_SPEF_OUT)
