# Inverell-RDC read-channel front end with spare cells on the ECO 1 layout: the specification's limits, unchanged from the base level
kind = "block"
kit = "asap7"
cells = 70000                     # ceiling: twice the planned size, 35,000 cells at FIR_TAPS 10

[limits]
ir_drop_pct = 2.5                 # per rail, whole block

[routing]
top_layer = "M7"                  # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x64 = 3.0     # each active SRAM

# Clocks: sclk is signed off at its top rate (1.0625 GHz); setup uncertainty 3%, hold 8 ps
[[timing.clock]]
name = "sclk"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.02824]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = "refclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

[[timing.clock]]
name = "tclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets, counted from the mean clock arrival at the port registers
[[timing.port]]
name = "afe_*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name = "det_*"
modes = ["func"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "fmt_*"
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads, every mode
[[timing.port]]
name = ["sclk", "hclk", "refclk", "tclk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput: four equalized samples per sclk cycle in the sustained workload
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

# Outline at RTL freeze: 200.88 x 100.44 um, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 20177.0
