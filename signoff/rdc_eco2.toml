# Sign-off configuration of ECO 2, the gain loop flags, on the copy patched by both ECO patches
include = ["signoff/rdc_eco2.limits.toml", "signoff/rdc_common.toml"]
design = "build/eco2/src/design.json"
patience = 4

[vars]
flow = "build/eco2/flow"
stage = "final"

# The patched copy's synthesis is the reference for equivalence.
[files]
synth = "$flow/synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/final.gds"

# [frozen] and the goals come with the ECO's layout stage.
