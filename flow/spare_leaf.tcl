# each spare flop onto the leaf net of the built tree, with no clock gate ahead of it, that has a pin nearest to the flop;
# a leaf must clock the level's own registers, since the nets to the tiles' clock pins arrive about 150 ps early
set block [ord::get_db_block]
set root [[$block findBTerm $::env(SPARE_CLOCK)] getNet]

# the ungated tree: from the clock port through buffers and inverters only
set leaves {}
set nets [list $root]
set seen [dict create [$root getName] 1]
while { [llength $nets] > 0 } {
  set following {}
  foreach net $nets {
    set registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] } {
        incr registers
      } elseif { [regexp {^(BUF|INV|CKINV|CKBUF)} [$master getName]] } {
        foreach output [[$iterm getInst] getITerms] {
          set next [$output getNet]
          if { [$output isOutputSignal] && $next != "NULL" && ![dict exists $seen [$next getName]] } {
            dict set seen [$next getName] 1
            lappend following $next
          }
        }
      }
    }
    if { $registers > 0 && $net != $root } {
      foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend leaves [list $net [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
    }
  }
  set nets $following
}
set leaf_nets [llength [lsort -unique [lmap leaf $leaves { [lindex $leaf 0] getName }]]]
if { [llength $leaves] == 0 } {
  utl::error FLW 813 "spare cells: no ungated leaf of $::env(SPARE_CLOCK) with registers"
}

set joined 0
set longest 0
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential] } {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net driver_x driver_y
    set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect $best
  set longest [expr { max($longest, $best_distance) }]
  incr joined
}
utl::info FLW 814 [format "spare cells: %d spare flops joined to the nearest of %d ungated leaves, at most %.1f um from a pin of the leaf" \
  $joined $leaf_nets [expr { double($longest) / [$block getDbUnitsPerMicron] }]]
