# spare cells for metal-only ECOs, named spare_<cluster>_<cell>_<n> with the tie net spare_<cluster>_tie_lo
# the spare flops are not marked against repair, since a marked flop stops the tree builder

set block [ord::get_db_block]
set db [ord::get_db]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

foreach name {SPARE_GRID SPARE_MIX SPARE_FLOP SPARE_TIE SPARE_CLOCK} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 801 "spare cells: $name is not set"
  }
}
lassign $::env(SPARE_GRID) columns rows
lassign $::env(SPARE_FLOP) flop_master flop_count

# the clusters' area: the rows of the level, which in the top lie in the spine less its halos
set x0 ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if { $x0 eq "" } {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  } else {
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
}
if { $x0 eq "" } {
  utl::error FLW 802 "spare cells: the block has no rows"
}
set pitch_x [expr { double($x1 - $x0) / $columns }]
set pitch_y [expr { double($y1 - $y0) / $rows }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# the ungated clock net
set clock_port [$block findBTerm $::env(SPARE_CLOCK)]
if { $clock_port == "NULL" || [$clock_port getNet] == "NULL" } {
  utl::error FLW 803 "spare cells: no net on the clock port $::env(SPARE_CLOCK)"
}
set clock_net [$clock_port getNet]

proc spare_master { db name } {
  set master [$db findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 804 "spare cells: no master $name"
  }
  return $master
}

# one cluster's cells in the order they are laid out; the tie cell stands in the middle
set layout {}
foreach {name count} $::env(SPARE_MIX) {
  for {set k 0} {$k < $count} {incr k} {
    lappend layout $name gate
  }
}
for {set k 0} {$k < $flop_count} {incr k} {
  lappend layout $flop_master flop
}
set half [expr { [llength $layout] / 4 * 2 }]
set layout [concat [lrange $layout 0 [expr { $half - 1 }]] [list $::env(SPARE_TIE) tie] [lrange $layout $half end]]

set created 0
set counts {}
set marked {}
set tie_nets {}
for {set r 0} {$r < $rows} {incr r} {
  for {set c 0} {$c < $columns} {incr c} {
    set cluster [format "r%dc%02d" $r $c]
    set cx [expr { round($x0 + ($c + 0.5) * $pitch_x) }]
    set cy [expr { round($y0 + ($r + 0.5) * $pitch_y) }]
    set cy [expr { $y0 + (($cy - $y0) / $row_height) * $row_height }]

    # the cells in two rows, side by side about the grid point
    set widths 0
    foreach {name kind} $layout {
      incr widths [[spare_master $db $name] getWidth]
    }
    set start [expr { $cx - $widths / 4 }]
    set x $start
    set y $cy
    set placed_width 0

    set tie_net [odb::dbNet_create $block "spare_${cluster}_tie_lo"]
    lappend tie_nets $tie_net
    set index {}
    set loads 0
    foreach {name kind} $layout {
      set master [spare_master $db $name]
      set short [regsub {_ASAP7_75t_[A-Z]+$} $name ""]
      set n [expr { [dict exists $index $short] ? [dict get $index $short] : 0 }]
      dict set index $short [expr { $n + 1 }]
      set suffix [expr { $kind eq "tie" ? "tie" : "${short}_$n" }]
      set inst [odb::dbInst_create $block $master "spare_${cluster}_$suffix"]
      if { $y == $cy && 2 * $placed_width >= $widths } {
        set x $start
        set y [expr { $cy + $row_height }]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      incr placed_width [$master getWidth]
      incr created
      dict incr counts $name

      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK" } {
          continue
        }
        if { $kind eq "tie" } {
          if { [$mterm getIoType] eq "OUTPUT" } {
            $iterm connect $tie_net
          }
        } elseif { [$mterm getIoType] eq "INPUT" } {
          if { $kind eq "flop" && [$mterm getName] eq "CLK" } {
            $iterm connect $clock_net
          } else {
            $iterm connect $tie_net
            incr loads
          }
        }
      }
      if { $kind ne "flop" } {
        lappend marked [$inst getName]
      }
    }
    if { $loads > 63 } {
      utl::error FLW 805 "spare cells: cluster $cluster ties $loads inputs, more than 63"
    }
  }
}

# supplies, and the marks against repair and buffer removal
global_connect
set_dont_touch [get_cells $marked]
foreach net $tie_nets {
  set_dont_touch [get_nets [$net getName]]
}

utl::info FLW 806 [format "spare cells: %d in %d clusters of %d (grid %d x %d, pitch %.2f x %.2f um), %d tie inputs a cluster at most" \
  $created [expr { $rows * $columns }] [expr { [llength $layout] / 2 }] $columns $rows \
  [expr { $pitch_x / $units }] [expr { $pitch_y / $units }] $loads]
dict for {name count} $counts {
  utl::info FLW 807 "spare cells: $count $name"
}
