# chains follow the built tree's leaves, because they were stitched at global placement before the tree existed
# and their links between two leaf nets took most of the hold padding in shift mode
if { ![info exists ::env(SCAN_LEAF_ORDER)] || $::env(SCAN_LEAF_ORDER) != 1 } {
  return
}

set block [ord::get_db_block]

# scan links, flop to flop since no buffer lies on them yet
set pred {}
set succ {}
set flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  lappend flops $inst
  set net [[$inst findITerm SI] getNet]
  if { $net == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
      set source [[$iterm getInst] getName]
      if { [dict exists $succ $source] } {
        utl::error FLW 926 "scan leaf order: flop $source drives two scan inputs"
      }
      dict set pred [$inst getName] $source
      dict set succ $source [$inst getName]
    }
  }
}

proc scan_leaf_net { block name } {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  if { $net == "NULL" } {
    return ""
  }
  return [$net getName]
}

set chains 0
set reordered 0
set before 0
set after 0
foreach inst $flops {
  set head [$inst getName]
  if { [dict exists $pred $head] || ![dict exists $succ $head] } {
    continue
  }
  set chain [list $head]
  while { [dict exists $succ [lindex $chain end]] } {
    lappend chain [dict get $succ [lindex $chain end]]
  }
  incr chains
  set tail [lindex $chain end]

  # nearest of the next 32 flops in stitched order, another leaf net counting 10 um farther; the window keeps the
  # chain's course out from its ports and back, and the last flop stays last
  set body [lrange $chain 0 end-1]
  set count [llength $body]
  set places {}
  foreach name $body {
    lassign [[$block findInst $name] getLocation] x y
    lappend places [list $x $y [scan_leaf_net $block $name]]
  }
  set penalty [expr { 10 * [[ord::get_db_tech] getDbUnitsPerMicron] }]
  set taken [lrepeat $count 0]
  lset taken 0 1
  set current 0
  set first 1
  set picked [list 0]
  for {set step 1} {$step < $count} {incr step} {
    while { $first < $count && [lindex $taken $first] } {
      incr first
    }
    lassign [lindex $places $current] cx cy cleaf
    set best -1
    for {set j $first} {$j < $count && $j < $first + 32} {incr j} {
      if { [lindex $taken $j] } {
        continue
      }
      lassign [lindex $places $j] x y leaf
      set cost [expr { abs($x - $cx) + abs($y - $cy) + ($leaf eq $cleaf ? 0 : $penalty) }]
      if { $best < 0 || $cost < $best_cost } {
        set best $j
        set best_cost $cost
      }
    }
    lset taken $best 1
    lappend picked $best
    set current $best
  }
  set order [lmap j $picked { lindex $body $j }]
  lappend order $tail

  for {set k 1} {$k < [llength $chain]} {incr k} {
    if { [scan_leaf_net $block [lindex $chain $k]] ne [scan_leaf_net $block [lindex $chain [expr { $k - 1 }]]] } {
      incr before
    }
    if { [scan_leaf_net $block [lindex $order $k]] ne [scan_leaf_net $block [lindex $order [expr { $k - 1 }]]] } {
      incr after
    }
  }
  if { $order eq $chain } {
    continue
  }
  incr reordered

  # rewire from the old head's scan-in net
  set head_net [[[$block findInst $head] findITerm SI] getNet]
  set net $head_net
  set previous ""
  foreach name $order {
    set si [[$block findInst $name] findITerm SI]
    if { $previous ne "" } {
      set net [[[$block findInst $previous] findITerm QN] getNet]
      if { $net == "NULL" } {
        utl::error FLW 927 "scan leaf order: flop $previous has no output net"
      }
    }
    if { [$si getNet] != $net } {
      $si disconnect
      $si connect $net
    }
    set previous $name
  }
}
if { $chains == 0 } {
  utl::error FLW 928 "scan leaf order: no scan chain found"
}
utl::info FLW 929 "scan leaf order: $reordered of $chains chains reordered; links between leaf nets $before before, $after after"
