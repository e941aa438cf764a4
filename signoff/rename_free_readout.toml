include = ["signoff/rename.limits.toml", "signoff/rename_top.toml"]
design = "designs/rename_free_readout.json"

# release 1.1: the reference netlist of the patched RTL, and the ECO on the released top's routed database
[files]
synth = "build/eco/free_readout/synth/rename.v"
def = "build/pnr/rename/results/asap7/rename/free_readout/6_final.def"
gds = "build/pnr/rename/results/asap7/rename/free_readout/6_final.gds"

[frozen]
start = "build/pnr/rename/results/asap7/rename/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a functional ECO on the signed-off release 1.0 top adds the free-list readout and no register, so ports, pins and the clock tree stay as signed off"

[[goal]]
figure = "cells_moved"
max = 0
