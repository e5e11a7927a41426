# rdc functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name sclk -period 941.18 [get_ports sclk]
create_clock -name hclk -period 4000 [get_ports hclk]
create_clock -name refclk -period 20000 [get_ports refclk]

set_clock_uncertainty -setup 28.24 [get_clocks sclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -setup 600 [get_clocks refclk]
set_clock_uncertainty -hold 8 [get_clocks {sclk hclk refclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {sclk hclk refclk}]
}

# Test controls
# Functional clocks pass every scan clock mux.
set_case_analysis 0 [get_ports scan_mode]
# tclk reaches only those muxes and is held low in functional use.
set_case_analysis 0 [get_ports tclk]

# The flow sets ::rdc_repair_constraints and leaves the shift enable free, so
# that the shift paths between scan flops get hold repair.
if {![info exists ::rdc_repair_constraints] || !$::rdc_repair_constraints} {
    # Shift enable held off in functional use
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# A timing model for the integrating level is written without the drivers,
# which that level supplies itself.
if {![info exists ::rdc_timing_model] || !$::rdc_timing_model} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {sclk hclk refclk tclk}]
}
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it carries twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# sclk ports
set outside [at_mean_arrival sclk]

set_input_delay {*}$outside -max 330 [get_ports afe_sample*]
set_input_delay {*}$outside -min 0 [get_ports afe_sample*]
set_output_delay {*}$outside -max 330 [get_ports {afe_pi_code* afe_vga_code*}]
set_output_delay {*}$outside -min 0 [get_ports {afe_pi_code* afe_vga_code*}]

set_output_delay {*}$outside -max 420 [get_ports det_*]
set_output_delay {*}$outside -min 0 [get_ports det_*]

set_input_delay {*}$outside -max 470 [get_ports fmt_*]
set_input_delay {*}$outside -min 0 [get_ports fmt_*]

# Scan ports carry no function in this mode. They keep half a period so
# that the chain ends stay constrained.
set_input_delay {*}$outside -max 470 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 470 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# With the shift enable free for repair, its tree gets a full period, since
# scan_en is static in functional use and is left free only for hold repair.
if {[info exists ::rdc_repair_constraints] && $::rdc_repair_constraints} {
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# hclk ports
set outside [at_mean_arrival hclk]

set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" {ahb_* irq}]
set_input_delay {*}$outside -max 2000 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 2000 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# Reset pins
# Each reset pin is asynchronous at the pin and meets a two-flop synchronizer
# in its own domain. The input delay only names that domain.
set_input_delay -clock sclk 0 [get_ports sclk_rst_n]
set_input_delay -clock hclk 0 [get_ports hclk_rst_n]
set_input_delay -clock refclk 0 [get_ports refclk_rst_n]

# Asynchronous reset pin, bounded to one sclk period into its synchronizer
set_max_delay 941.18 -ignore_clock_latency -from [get_ports sclk_rst_n]
# Asynchronous reset pin, bounded to one hclk period into its synchronizer
set_max_delay 4000 -ignore_clock_latency -from [get_ports hclk_rst_n]
# Asynchronous reset pin, bounded to one refclk period into its synchronizer
set_max_delay 20000 -ignore_clock_latency -from [get_ports refclk_rst_n]
# Asynchronous reset pins have no hold check
set_false_path -hold -from [get_ports {sclk_rst_n hclk_rst_n refclk_rst_n}]

# Clock domain crossings
# Every crossing passes a two-flop synchronizer or is held stable behind a
# synchronized toggle. Each is bounded to the period of the faster clock, so
# that the bits of a word arrive together, and has no hold check.

# Crossings into sclk, bounded to one sclk period
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks {hclk refclk}] -to [get_clocks sclk]
# Crossings out of sclk, bounded to one sclk period
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks {hclk refclk}]
# Zone counter crossings from hclk to refclk, bounded to one hclk period
set_max_delay 4000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks refclk]
# Zone counter crossings from refclk to hclk, bounded to one hclk period
set_max_delay 4000 -ignore_clock_latency -from [get_clocks refclk] -to [get_clocks hclk]
# No hold check on crossings into sclk
set_false_path -hold -from [get_clocks {hclk refclk}] -to [get_clocks sclk]
# No hold check on crossings into hclk
set_false_path -hold -from [get_clocks {sclk refclk}] -to [get_clocks hclk]
# No hold check on crossings into refclk
set_false_path -hold -from [get_clocks {sclk hclk}] -to [get_clocks refclk]
