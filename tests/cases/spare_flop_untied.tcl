read_db $::env(CASE_DB)
set block [ord::get_db_block]

# the first spare flop, and a spare inverter of its cluster
foreach inst [$block getInsts] {
  if { [string match spare_*_SDFH* [$inst getName]] } {
    set spare $inst
    break
  }
}
set cluster [lindex [split [$spare getName] _] 1]
set inverter [$block findInst spare_${cluster}_INVx1_0]

# the functional flop nearest to the spare
lassign [$spare getLocation] x y
set nearest ""
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] other_x other_y
  set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
  if { $nearest eq "" || $distance < $best } {
    set nearest $inst
    set best $distance
  }
}
set source [[$nearest findITerm QN] getNet]

# the ECO: the inverter follows that flop, and the spare flop's D takes the inverter's output
# the spare marks against repair are lifted first, as a metal-only ECO does
$inverter setDoNotTouch 0
[$block findNet spare_${cluster}_tie_lo] setDoNotTouch 0
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $source
set data [odb::dbNet_create $block spare_eco_data]
[$inverter findITerm Y] connect $data
[$spare findITerm D] disconnect
[$spare findITerm D] connect $data
utl::info FLW 998 "[$spare getName]/D taken off spare_${cluster}_tie_lo onto [$inverter getName], which follows [$nearest getName]"

if { [string match *.def $::env(CASE_OUT)] } {
  write_def $::env(CASE_OUT)
} else {
  write_db $::env(CASE_OUT)
}
