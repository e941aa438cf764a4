read_db $::env(CASE_DB)
set block [ord::get_db_block]

# the first scan flop loses its VDD pin
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    [$inst findITerm VDD] disconnect
    utl::info FLW 991 "VDD of [$inst getName] disconnected"
    break
  }
}

write_db $::env(CASE_OUT)
