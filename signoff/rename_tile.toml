include = "signoff/rename_tile.limits.toml"
design = "designs/rename_tile.json"

[files]
synth = "build/rename_tile/synth/rename_tile.v"
def = "build/pnr/rename_tile/results/asap7/rename_tile/base/6_final.def"
gds = "build/pnr/rename_tile/results/asap7/rename_tile/base/6_final.gds"

# the tile is fed only where the top's M7 straps cross its M6 straps; of the four tile columns, the one at
# x = 143.64 um puts its crossings farthest from the tile's M5 straps of either rail (3.5 um for VDD and 3.9 um
# for VSS at the west edge), so its crossings are the sources
[power]
# the workload run marks its steady window, after the pipes fill and before they drain
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
sources.VDD = [
  ["M6", 4.316, 1.053], ["M6", 9.716, 1.053], ["M6", 15.116, 1.053], ["M6", 20.516, 1.053], ["M6", 25.916, 1.053], ["M6", 31.316, 1.053], ["M6", 36.716, 1.053], ["M6", 42.116, 1.053], ["M6", 47.516, 1.053], ["M6", 52.916, 1.053], ["M6", 58.316, 1.053],
  ["M6", 4.316, 6.453], ["M6", 9.716, 6.453], ["M6", 15.116, 6.453], ["M6", 20.516, 6.453], ["M6", 25.916, 6.453], ["M6", 31.316, 6.453], ["M6", 36.716, 6.453], ["M6", 42.116, 6.453], ["M6", 47.516, 6.453], ["M6", 52.916, 6.453], ["M6", 58.316, 6.453],
  ["M6", 4.316, 11.853], ["M6", 9.716, 11.853], ["M6", 15.116, 11.853], ["M6", 20.516, 11.853], ["M6", 25.916, 11.853], ["M6", 31.316, 11.853], ["M6", 36.716, 11.853], ["M6", 42.116, 11.853], ["M6", 47.516, 11.853], ["M6", 52.916, 11.853], ["M6", 58.316, 11.853],
  ["M6", 4.316, 17.253], ["M6", 9.716, 17.253], ["M6", 15.116, 17.253], ["M6", 20.516, 17.253], ["M6", 25.916, 17.253], ["M6", 31.316, 17.253], ["M6", 36.716, 17.253], ["M6", 42.116, 17.253], ["M6", 47.516, 17.253], ["M6", 52.916, 17.253], ["M6", 58.316, 17.253],
  ["M6", 4.316, 22.653], ["M6", 9.716, 22.653], ["M6", 15.116, 22.653], ["M6", 20.516, 22.653], ["M6", 25.916, 22.653], ["M6", 31.316, 22.653], ["M6", 36.716, 22.653], ["M6", 42.116, 22.653], ["M6", 47.516, 22.653], ["M6", 52.916, 22.653], ["M6", 58.316, 22.653],
  ["M6", 4.316, 28.053], ["M6", 9.716, 28.053], ["M6", 15.116, 28.053], ["M6", 20.516, 28.053], ["M6", 25.916, 28.053], ["M6", 31.316, 28.053], ["M6", 36.716, 28.053], ["M6", 42.116, 28.053], ["M6", 47.516, 28.053], ["M6", 52.916, 28.053], ["M6", 58.316, 28.053],
  ["M6", 4.316, 33.453], ["M6", 9.716, 33.453], ["M6", 15.116, 33.453], ["M6", 20.516, 33.453], ["M6", 25.916, 33.453], ["M6", 31.316, 33.453], ["M6", 36.716, 33.453], ["M6", 42.116, 33.453], ["M6", 47.516, 33.453], ["M6", 52.916, 33.453], ["M6", 58.316, 33.453],
  ["M6", 4.316, 38.853], ["M6", 9.716, 38.853], ["M6", 15.116, 38.853], ["M6", 20.516, 38.853], ["M6", 25.916, 38.853], ["M6", 31.316, 38.853], ["M6", 36.716, 38.853], ["M6", 42.116, 38.853], ["M6", 47.516, 38.853], ["M6", 52.916, 38.853], ["M6", 58.316, 38.853],
  ["M6", 4.316, 44.253], ["M6", 9.716, 44.253], ["M6", 15.116, 44.253], ["M6", 20.516, 44.253], ["M6", 25.916, 44.253], ["M6", 31.316, 44.253], ["M6", 36.716, 44.253], ["M6", 42.116, 44.253], ["M6", 47.516, 44.253], ["M6", 52.916, 44.253], ["M6", 58.316, 44.253],
  ["M6", 4.316, 49.653], ["M6", 9.716, 49.653], ["M6", 15.116, 49.653], ["M6", 20.516, 49.653], ["M6", 25.916, 49.653], ["M6", 31.316, 49.653], ["M6", 36.716, 49.653], ["M6", 42.116, 49.653], ["M6", 47.516, 49.653], ["M6", 52.916, 49.653], ["M6", 58.316, 49.653],
  ["M6", 4.316, 55.053], ["M6", 9.716, 55.053], ["M6", 15.116, 55.053], ["M6", 20.516, 55.053], ["M6", 25.916, 55.053], ["M6", 31.316, 55.053], ["M6", 36.716, 55.053], ["M6", 42.116, 55.053], ["M6", 47.516, 55.053], ["M6", 52.916, 55.053], ["M6", 58.316, 55.053],
  ["M6", 4.316, 60.453], ["M6", 9.716, 60.453], ["M6", 15.116, 60.453], ["M6", 20.516, 60.453], ["M6", 25.916, 60.453], ["M6", 31.316, 60.453], ["M6", 36.716, 60.453], ["M6", 42.116, 60.453], ["M6", 47.516, 60.453], ["M6", 52.916, 60.453], ["M6", 58.316, 60.453],
]
sources.VSS = [
  ["M6", 4.956, 1.437], ["M6", 10.356, 1.437], ["M6", 15.756, 1.437], ["M6", 21.156, 1.437], ["M6", 26.556, 1.437], ["M6", 31.956, 1.437], ["M6", 37.356, 1.437], ["M6", 42.756, 1.437], ["M6", 48.156, 1.437], ["M6", 53.556, 1.437], ["M6", 58.956, 1.437],
  ["M6", 4.956, 6.837], ["M6", 10.356, 6.837], ["M6", 15.756, 6.837], ["M6", 21.156, 6.837], ["M6", 26.556, 6.837], ["M6", 31.956, 6.837], ["M6", 37.356, 6.837], ["M6", 42.756, 6.837], ["M6", 48.156, 6.837], ["M6", 53.556, 6.837], ["M6", 58.956, 6.837],
  ["M6", 4.956, 12.237], ["M6", 10.356, 12.237], ["M6", 15.756, 12.237], ["M6", 21.156, 12.237], ["M6", 26.556, 12.237], ["M6", 31.956, 12.237], ["M6", 37.356, 12.237], ["M6", 42.756, 12.237], ["M6", 48.156, 12.237], ["M6", 53.556, 12.237], ["M6", 58.956, 12.237],
  ["M6", 4.956, 17.637], ["M6", 10.356, 17.637], ["M6", 15.756, 17.637], ["M6", 21.156, 17.637], ["M6", 26.556, 17.637], ["M6", 31.956, 17.637], ["M6", 37.356, 17.637], ["M6", 42.756, 17.637], ["M6", 48.156, 17.637], ["M6", 53.556, 17.637], ["M6", 58.956, 17.637],
  ["M6", 4.956, 23.037], ["M6", 10.356, 23.037], ["M6", 15.756, 23.037], ["M6", 21.156, 23.037], ["M6", 26.556, 23.037], ["M6", 31.956, 23.037], ["M6", 37.356, 23.037], ["M6", 42.756, 23.037], ["M6", 48.156, 23.037], ["M6", 53.556, 23.037], ["M6", 58.956, 23.037],
  ["M6", 4.956, 28.437], ["M6", 10.356, 28.437], ["M6", 15.756, 28.437], ["M6", 21.156, 28.437], ["M6", 26.556, 28.437], ["M6", 31.956, 28.437], ["M6", 37.356, 28.437], ["M6", 42.756, 28.437], ["M6", 48.156, 28.437], ["M6", 53.556, 28.437], ["M6", 58.956, 28.437],
  ["M6", 4.956, 33.837], ["M6", 10.356, 33.837], ["M6", 15.756, 33.837], ["M6", 21.156, 33.837], ["M6", 26.556, 33.837], ["M6", 31.956, 33.837], ["M6", 37.356, 33.837], ["M6", 42.756, 33.837], ["M6", 48.156, 33.837], ["M6", 53.556, 33.837], ["M6", 58.956, 33.837],
  ["M6", 4.956, 39.237], ["M6", 10.356, 39.237], ["M6", 15.756, 39.237], ["M6", 21.156, 39.237], ["M6", 26.556, 39.237], ["M6", 31.956, 39.237], ["M6", 37.356, 39.237], ["M6", 42.756, 39.237], ["M6", 48.156, 39.237], ["M6", 53.556, 39.237], ["M6", 58.956, 39.237],
  ["M6", 4.956, 44.637], ["M6", 10.356, 44.637], ["M6", 15.756, 44.637], ["M6", 21.156, 44.637], ["M6", 26.556, 44.637], ["M6", 31.956, 44.637], ["M6", 37.356, 44.637], ["M6", 42.756, 44.637], ["M6", 48.156, 44.637], ["M6", 53.556, 44.637], ["M6", 58.956, 44.637],
  ["M6", 4.956, 50.037], ["M6", 10.356, 50.037], ["M6", 15.756, 50.037], ["M6", 21.156, 50.037], ["M6", 26.556, 50.037], ["M6", 31.956, 50.037], ["M6", 37.356, 50.037], ["M6", 42.756, 50.037], ["M6", 48.156, 50.037], ["M6", 53.556, 50.037], ["M6", 58.956, 50.037],
  ["M6", 4.956, 55.437], ["M6", 10.356, 55.437], ["M6", 15.756, 55.437], ["M6", 21.156, 55.437], ["M6", 26.556, 55.437], ["M6", 31.956, 55.437], ["M6", 37.356, 55.437], ["M6", 42.756, 55.437], ["M6", 48.156, 55.437], ["M6", 53.556, 55.437], ["M6", 58.956, 55.437],
  ["M6", 4.956, 60.837], ["M6", 10.356, 60.837], ["M6", 15.756, 60.837], ["M6", 21.156, 60.837], ["M6", 26.556, 60.837], ["M6", 31.956, 60.837], ["M6", 37.356, 60.837], ["M6", 42.756, 60.837], ["M6", 48.156, 60.837], ["M6", 53.556, 60.837], ["M6", 58.956, 60.837],
]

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
