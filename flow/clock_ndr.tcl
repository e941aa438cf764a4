# double spacing on the clock nets once the tree is built, leaf nets under a rule of their own
if { [info exists ::env(CLOCK_NDR)] && $::env(CLOCK_NDR) eq "1" } {
  set block [ord::get_db_block]
  if { [$block findNonDefaultRule clock_trunk] eq "NULL" } {
    create_ndr -name clock_trunk -spacing *2
    create_ndr -name clock_leaf -spacing *2
  }
  set trunks 0
  set leaves 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]] } {
        set leaf 1
        break
      }
    }
    if { $leaf } {
      assign_ndr -ndr clock_leaf -net [$net getName]
      incr leaves
    } else {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
    }
  }
  utl::info FLW 987 "clock rules: $trunks nets above the leaves and $leaves leaf nets double spacing"
}
