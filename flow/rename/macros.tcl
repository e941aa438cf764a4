source $::env(FLOORPLAN_TCL)

# each tile's lane is read from the ties on its lane_id pins
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set lane 0
  foreach iterm [$inst getITerms] {
    if { ![regexp {^lane_id\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] } {
      continue
    }
    set value ""
    foreach driver [[$iterm getNet] getITerms] {
      set master [[$driver getInst] getMaster]
      if { [$driver isOutputSignal] && [string match "TIEHI*" [$master getName]] } {
        set value 1
      } elseif { [$driver isOutputSignal] && [string match "TIELO*" [$master getName]] } {
        set value 0
      }
    }
    if { $value eq "" } {
      utl::error FLW 941 "[$inst getName] lane_id\[$bit\] is not tied"
    }
    set lane [expr { $lane | ($value << $bit) }]
  }
  if { [dict exists $placed $lane] } {
    utl::error FLW 942 "lane $lane is tied on both [dict get $placed $lane] and [$inst getName]"
  }
  lassign $floorplan(tile,$lane) x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  dict set placed $lane [$inst getName]
  utl::info FLW 944 "lane $lane: [$inst getName] at $x $y $orientation"
}
if { [lsort -integer [dict keys $placed]] ne [lsort -integer $floorplan(lanes)] } {
  utl::error FLW 943 "tiles placed for lanes [lsort [dict keys $placed]], the floorplan has $floorplan(lanes)"
}
