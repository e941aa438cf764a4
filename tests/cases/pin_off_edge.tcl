read_db $::env(CASE_DB)

# one operand pin leaves the spine edge for the south edge
place_pin -pin_name op_dst_class -layer M3 -location {10.017 0.108} -pin_size {0.018 0.216}
utl::info FLW 994 "op_dst_class moved to the south edge"

write_def $::env(CASE_OUT)
