# release 1.5: double spacing on the spine buses' bits (implementation plan, section Signal integrity): each net into
# a tile pin whose name starts with one of BUS_NDR_PINS, and each net back from there through buffers and inverters
# to the register or gate that drives the bit, takes the rule bus_space; sourced before global routing and again
# after the repair on global routes, whose new buffers bring new nets
# BUS_NDR_PINS: the pin prefixes, empty for none
if { [info exists ::env(BUS_NDR_PINS)] && [string trim $::env(BUS_NDR_PINS)] ne "" } {
  set block [ord::get_db_block]
  if { [$block findNonDefaultRule bus_space] eq "NULL" } {
    create_ndr -name bus_space -spacing *2
  }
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
      foreach prefix $::env(BUS_NDR_PINS) {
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
  foreach name [dict keys $nets] {
    assign_ndr -ndr bus_space -net $name
  }
  utl::info FLW 986 "bus rule: [dict size $nets] nets of $bits tile pins ($::env(BUS_NDR_PINS)) double spacing"
}
