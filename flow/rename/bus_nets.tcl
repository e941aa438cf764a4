# nets of the spine buses' bits, back through repeaters to the driver
proc spine_bus_nets { block prefixes } {
  set bits 0
  set nets {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal] } {
        continue
      }
      set match 0
      foreach prefix $prefixes {
        if { [string match ${prefix}* $pin] } {
          set match 1
        }
      }
      if { !$match } {
        continue
      }
      incr bits
      # back through the repeaters of the bit
      for { set depth 0 } { $net ne "NULL" && $depth < 20 } { incr depth } {
        dict set nets [$net getName] 1
        set next "NULL"
        foreach driver [$net getITerms] {
          if { ![$driver isOutputSignal] } {
            continue
          }
          set master [$driver getInst]
          if { [regexp {^(BUF|INV|HB)} [[$master getMaster] getName]] } {
            foreach input [$master getITerms] {
              if { [$input isInputSignal] } {
                set next [$input getNet]
              }
            }
          }
        }
        set net $next
      }
    }
  }
  return [list $bits [dict keys $nets]]
}
