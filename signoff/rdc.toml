# Sign-off configuration of the flat level rdc
include = ["signoff/rdc.limits.toml", "signoff/rdc_common.toml"]
design = "design.json"
patience = 4

# The database is the final one; a stage's own (-D stage=grt) or another
# build folder (-D flow=build/NAME) serves while working.
[vars]
flow = "build/flow"
stage = "final"

[files]
synth = "$flow/synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/final.gds"
