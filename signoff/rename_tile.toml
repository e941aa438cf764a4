include = "signoff/rename_tile.limits.toml"
design = "designs/rename_tile.json"

[files]
synth = "build/rename_tile/synth/rename_tile.v"
def = "build/pnr/rename_tile/results/asap7/rename_tile/base/6_final.def"
gds = "build/pnr/rename_tile/results/asap7/rename_tile/base/6_final.gds"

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
