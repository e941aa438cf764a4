include = ["signoff/rename_tile.limits.toml", "signoff/rename_tile_column_$column.toml"]
design = "designs/rename_tile.json"

[vars]
column = "2"

[files]
synth = "build/rename_tile/synth/rename_tile.v"
def = "build/pnr/rename_tile/results/asap7/rename_tile/base/6_final.def"
gds = "build/pnr/rename_tile/results/asap7/rename_tile/base/6_final.gds"

# the tile is fed only where the top's M7 straps cross its M6 straps, at a phase that differs by tile column;
# each column's crossings are in a file of their own, and the worst column is the default
[power]
# the workload run marks its steady window, after the pipes fill and before they drain
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/rename_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rename_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# port budgets from the top's timing, derived in the tile's constraints
[[timing.port]]
name = "op_*"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "lane_id*"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "bc_*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "wk_*"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "rs_*"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "rst"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "ro_index*"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "opd_*"
output_ns = [0.0, 0.15]

[[timing.port]]
name = "ro_data*"
output_ns = [0.0, 0.35]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "*"
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4
