# before the placement repair: the top's repair settings, with the output-port buffers after the scan stitch
set ::top_buffer_outputs 1
source $::env(TOP_REPAIR_SETTINGS)
