read_db $::env(CASE_DB)
set block [ord::get_db_block]

# the second scan flop is moved onto the first
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
    if { [llength $flops] == 2 } {
      break
    }
  }
}
lassign $flops first second
$second setLocation {*}[$first getLocation]
utl::info FLW 992 "[$second getName] moved onto [$first getName]"

write_db $::env(CASE_OUT)
