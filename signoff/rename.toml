include = "signoff/rename.limits.toml"
design = "design.json"

[files]
synth = "build/rename/synth/rename.v"
def = "build/pnr/rename/results/asap7/rename/base/6_final.def"
gds = "build/pnr/rename/results/asap7/rename/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rename_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rename_shift.sdc"]

[[macro]]
name = "rename_tile"

# the locked limits give the scan ports a budget in shift only; in func they carry nothing and are held to the decode and dispatch budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.555]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
