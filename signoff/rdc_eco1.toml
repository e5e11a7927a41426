# Sign-off configuration of ECO 1, the loop status flags and the zone start mend on the signed-off layout of rdc
include = ["signoff/rdc_eco1.limits.toml", "signoff/rdc_common.toml"]
design = "build/eco/src/design.json"
patience = 4

[vars]
flow = "build/eco/flow"
stage = "final"

# The patched copy's synthesis is the reference for equivalence.
[files]
synth = "$flow/synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/final.gds"

[frozen]
start = "build/flow/final.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["timing_sat$*", "last_timing_sat$*", "eq_full_scale$*", "last_eq_full_scale$*"]
reason = "the four flag flops are new sinks of the tree, the timing flags on a leaf of the loops tree and the equalizer flags on a leaf of the ungated port branch; logic is not kept, since the ECO adds the flags' cones, ORs the flags into the inputs of the sector controller's read-data register and copies the zone counter's changed cones"

# Bounds derived in the specification, section "Loop status flags", "The ECO's bounds"
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 230

[[goal]]
figure = "nets_rerouted"
max = 2002
