# Dictionary bank partition, scan shift at 100 MHz (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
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

# Scan enable is held on while the chains shift
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads of the tester's path through the top
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port gets 3 ns outside. Requests and reset come from top registers
# as in func, so they change no earlier than 30 ps after the clock.
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 30 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The scan inputs are driven from the top's own scan_in ports through port
# buffers, and the top gives those ports 0 ps. They get 0 ps here too, with
# the buffers' delay left out.
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
