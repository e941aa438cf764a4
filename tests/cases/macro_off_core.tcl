read_db $::env(CASE_DB)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x21.lef
set block [ord::get_db_block]

# a memory turned on its side, across the east edge of the core, and left movable
set memory [odb::dbInst_create $block [[ord::get_db] findMaster fakeram7_64x21] case_memory]
set core [$block getCoreArea]
$memory setOrient R90
$memory setLocation [expr { [$core xMax] - 2000 }] [$core yMin]
$memory setPlacementStatus PLACED
utl::info FLW 993 "case_memory placed across the east edge of the core"

write_db $::env(CASE_OUT)
