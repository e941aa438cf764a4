include = ["signoff/rename.limits.toml", "signoff/rename_top.toml"]
design = "designs/rename_error_stop.json"

# release 1.4: the reference netlist of the patched RTL, and the metal-only ECO of the release 1.3 top (layout
# variant error_stop) from its spare cells; the tile and its views are those of release 1.3
[files]
synth = "build/eco/error_stop/synth/rename.v"
def = "build/pnr/rename/results/asap7/rename/error_stop/6_final.def"
gds = "build/pnr/rename/results/asap7/rename/error_stop/6_final.gds"

[frozen]
start = "build/pnr/rename/results/asap7/rename/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only ECO of the release 1.3 top: every cell, fill cell and place, the clock tree, ports and pins stay, only metal and via layers below M8 and V7 change, and M8, M9, V7 and V8 carry power alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the hold net, the three error nets, the used cluster's tie net and the three nets of the new term
[[goal]]
figure = "nets_rerouted"
max = 8
