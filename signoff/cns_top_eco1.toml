# Rodriguesa-CNS top sign-off, release 1.2: engineering change 1 on release 1.1
include = ["signoff/cns_top.limits.toml", "signoff/cns_top.shared.toml"]
name = "cns_top_eco1"
design = "build/eco1/design.json"

# the same decks on the same partitions as release 1.1's top
patience = 3

# files.synth is the patched RTL through the unchanged synthesis script; the
# layout is release 1.1's top with the change made in metal
[files]
synth = "build/flow/cns_top_eco1/synth.v"
def = "build/flow/cns_top_eco1/final.def"
gds = "build/flow/cns_top_eco1/final.gds"

# Only metal and vias on Metal1 to Metal4 may change
[frozen]
start = "build/flow/cns_top/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal5", "Via4", "TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "a metal-only change on release 1.1's top: spare cells take the new logic, and only the nets that the change names are routed again, on Metal1 to Metal4"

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

# the 71 nets that the change names: 32 new, and 39 whose pins change
# (counter bits and sums, the drop pulse and the used clusters' tie nets),
# listed in the ECO stage's touched_nets.txt
[[goal]]
figure = "nets_rerouted"
max = 71
