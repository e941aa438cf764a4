include = ["signoff/rename.limits.toml", "signoff/rename_top.toml"]
design = "design.json"

[files]
synth = "build/rename/synth/rename.v"
def = "build/pnr/rename/results/asap7/rename/eco/6_final.def"
gds = "build/pnr/rename/results/asap7/rename/eco/6_final.gds"
