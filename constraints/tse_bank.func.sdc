# Dictionary bank partition, functional mode (ps, fF)

# Clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets 10% both ways at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Scan enable is held off in functional use
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads at the top's side of the port edge
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Requests, reset and scan inputs: each is registered at the port edge.
# The earliest a top register can change a request is its clock-to-output
# at FF (24 ps for an LVT DFFHQN) plus one BUFx4 repeater into the shortest
# wire (20 ps), 41 ps after the early derate. We take 30 ps so that the
# top's clusters may arrive up to about 10 ps before the partition's mean.
set_input_delay {*}$outside -max 450 $inputs
set_input_delay {*}$outside -min 30 $inputs

# The scan inputs come from the top's scan_in ports, which are given 0 ps.
# Scan enable blocks them here, but the flow frees it for hold repair, so the
# shift paths are repaired against the same 0 ps as in the shift constraints.
set_input_delay {*}$outside -min 0 [get_ports scan_in*]

# Responses, credits, readiness and scan outputs leave from registers at the port edge
set_output_delay {*}$outside -max 500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
