set options [dict create -hierarchy {} -threads 8 -blackbox {} -macro_lib {} -stages {} -dont_use {}]
foreach {key value} $argv {
    dict set options $key $value
}
foreach key {-top -out -sdc -lib_dir -files} {
    if {![dict exists $options $key]} {
        error "synth.tcl: $key is required"
    }
}
set top [dict get $options -top]
set out [dict get $options -out]
set_thread_count [dict get $options -threads]

# slow corner libraries, RVT first so that it sets the units
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob [dict get $options -lib_dir]/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach lib [dict get $options -macro_lib] {
    read_liberty $lib
}

# cells barred from mapping
# DFFHQx4 and the falling-edge flops have no scan twin, and scan flops and clock gates come from the RTL or the
# scan swap, so every inferred flop is a DFFHQN. DFFASRHQNx1 stays for the reset synchronizers' asynchronous clear.
set_dont_use [concat [dict get $options -dont_use] {
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
}]

# design
read_rtl -top $top {*}[dict get $options -files]
foreach module [dict get $options -blackbox] {
    read_rtl -blackbox $module
}

# registers stay one to one with the RTL, with the RTL's polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# every module stays apart, so that cells count by unit; -hierarchy -across lets logic cross the borders
set_keep_hierarchy -all {*}[dict get $options -hierarchy]

read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# port budgets count from the registers' mean clock arrival, not from the clock pin, so the tree adds no
# time to a port path here
set_clock_latency 0 [all_clocks]

# instantiated clock gates stay, also those whose enable is constant
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

if {[dict get $options -stages] ne ""} {
    synthesize -stages [dict get $options -stages]
} else {
    synthesize
}

# results
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_self_check > $out/self_check.txt

# counts by unit, from the flat netlist whose names start with the instance path
proc cell_area {cell} {
    global areas
    if {![info exists areas($cell)]} {
        set lib_cells [get_lib_cells -quiet */$cell]
        set areas($cell) [expr {[llength $lib_cells] ? [get_property [lindex $lib_cells 0] area] : 0.0}]
    }
    return $areas($cell)
}

set netlist [open $out/$top.v]
set text [read $netlist]
close $netlist
array set vt_count {R 0 L 0 SL 0}
set units {}
foreach {line cell name} [regexp -all -inline -line {^\s+(\w+)\s+\\?(\S+)\s+\($} $text] {
    if {$cell eq "module"} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
        lappend blocks($cell) $name
        continue
    }
    incr vt_count($vt)
    set path [split $name .]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
    if {[llength $path] > 2 && [string match u_* [lindex $path 1]]} {
        append unit .[lindex $path 1]
    }
    if {[string match DFFASR* $cell]} {
        lappend async_flops $name
    }
    set flop [regexp {^(DFF|SDF)} $cell]
    set gate [regexp {^ICG} $cell]
    set area [cell_area $cell]
    foreach key [list $unit total] {
        if {![info exists unit_cells($key)]} {
            lappend units $key
            set unit_cells($key) 0
            set unit_flops($key) 0
            set unit_gates($key) 0
            set unit_area($key) 0.0
        }
        incr unit_cells($key)
        incr unit_flops($key) $flop
        incr unit_gates($key) $gate
        set unit_area($key) [expr {$unit_area($key) + $area}]
    }
}

set report [open $out/units.txt w]
puts $report [format "%-40s %8s %7s %6s %10s" unit cells flops gates area_um2]
foreach unit [concat [lsort [lsearch -all -inline -not $units total]] total] {
    puts $report [format "%-40s %8d %7d %6d %10.1f" $unit $unit_cells($unit) $unit_flops($unit) $unit_gates($unit) $unit_area($unit)]
}
set kit_cells [expr {$vt_count(R) + $vt_count(L) + $vt_count(SL)}]
if {$kit_cells} {
    puts $report [format "vt: RVT %d, LVT %d, SLVT %d (%.1f%% SLVT)" $vt_count(R) $vt_count(L) $vt_count(SL) [expr {100.0 * $vt_count(SL) / $kit_cells}]]
}
if {[info exists async_flops]} {
    puts $report "flops with asynchronous set or clear: [llength $async_flops] ([join [lsort $async_flops] { }])"
}
foreach cell [lsort [array names blocks]] {
    puts $report "block $cell: [llength $blocks($cell)] ([join [lsort $blocks($cell)] { }])"
}
close $report
