# spare cells after routing
# a spare counts as used once an input is off its cluster's tie net (a flop's clock aside) or its output has a load
set block [ord::get_db_block]
lassign $::env(SPARE_GRID) columns rows
lassign $::env(SPARE_FLOP) flop_master flop_count
set per_cluster [expr { 1 + $flop_count }]
foreach {name count} $::env(SPARE_MIX) {
  incr per_cluster $count
}
set expected [expr { $columns * $rows * $per_cluster }]
set expected_flops [expr { $columns * $rows * $flop_count }]

set found 0
set flops 0
set faults {}
set used {}
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  incr found
  set cluster [lindex [split [$inst getName] _] 1]
  set inputs {}
  set outputs {}
  set in_use 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if { [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getName] eq "CLK" || $net == "NULL" } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } {
        set in_use 1
        lappend outputs "[$mterm getName]=[$net getName]"
      }
    } elseif { [$net getName] ne "spare_${cluster}_tie_lo" } {
      set in_use 1
      lappend inputs "[$mterm getName]=[$net getName]"
    }
  }
  if { $in_use && ![string match *_tie [$inst getName]] } {
    lappend used "[$inst getName] [[$inst getMaster] getName] drives {$outputs} from {$inputs}"
    continue
  }
  if { ![[$inst getMaster] isSequential] } {
    continue
  }
  incr flops
  foreach pin {D SI SE} {
    set net [[$inst findITerm $pin] getNet]
    if { $net == "NULL" || [$net getName] ne "spare_${cluster}_tie_lo" } {
      lappend faults "[$inst getName]/$pin is not on spare_${cluster}_tie_lo"
    }
  }
  set clock [[$inst findITerm CLK] getNet]
  set neighbours 0
  if { $clock != "NULL" } {
    foreach iterm [$clock getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$master isSequential] && ![$master isBlock] && ![string match spare_* [[$iterm getInst] getName]] } {
        incr neighbours
      }
    }
  }
  if { $neighbours == 0 } {
    lappend faults "[$inst getName]/CLK is on no leaf that clocks the level's own registers"
  }
}
utl::info FLW 808 "spare check: $found spare cells of $expected, [llength $used] used, $flops unused spare flops"
foreach item $used {
  utl::info FLW 811 "spare check: used $item"
}
foreach fault $faults {
  utl::warn FLW 809 "spare check: $fault"
}
set used_flops [llength [lsearch -all -regexp $used {^\S+ SDF}]]
if { $found != $expected || $flops + $used_flops != $expected_flops || [llength $faults] > 0 } {
  utl::error FLW 810 "spare check: spare cells missing or changed"
}
