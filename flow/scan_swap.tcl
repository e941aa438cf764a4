source $::env(FLOORPLAN_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 901 "scan_en has no net to connect the scan flops to"
}

# replace each flop by its scan twin under the same name
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} $master -> base suffix] } {
    if { [regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master] } {
      lappend left "[$inst getName] ($master)"
    }
    continue
  }
  set twin [$db findMaster "[dict get $floorplan(scan_swap) $base]$suffix"]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 902 "scan swap: $swapped flops now scan flops, [llength $left] other registers left as they are"
foreach name $left {
  utl::info FLW 903 "  not scanned: $name"
}
