# Sign-off configuration of the spare cells on ECO 1's signed-off layout
include = ["signoff/rdc_spare.limits.toml", "signoff/rdc_common.toml"]
design = "build/eco/src/design.json"
patience = 4

[vars]
flow = "build/spare/flow"
stage = "final"

# The spares add no function, so ECO 1's synthesis stays the reference for
# equivalence.
[files]
synth = "build/eco/flow/synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/final.gds"

[frozen]
start = "build/eco/flow/final.odb"
keep = ["placement", "clock_tree", "logic", "pins", "pin_order", "outline"]
except = ["spare_*_flop*"]
reason = "the 52 spare flops are new registers with their clock pins tied low by their islands' tie cells: they are no sinks of any tree and add no function, but the clock tree and logic comparisons count every added register"

# Bounds derived in the specification, section "Spare cells"
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 390

[[goal]]
figure = "nets_rerouted"
max = 26
