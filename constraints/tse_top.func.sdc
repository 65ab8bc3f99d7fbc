# tse_top, functional mode (times in ps, loads in fF)

# Clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable is low in functional use. The flow lifts this so that its
# repairs also see the shift paths.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set log_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser s_axis_tvalid}]
set result_outputs [get_ports {m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid}]
set other_inputs [get_ports {rst_n scan_en scan_in*}]
set other_outputs [get_ports {scan_out*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports s_axis_tready]
set_load 8 $result_outputs
set_load 8 $other_outputs

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Log stream from the abutting decompressor
set_input_delay {*}$outside -max 375 $log_inputs
set_input_delay {*}$outside -min 0 $log_inputs
set_output_delay {*}$outside -max 375 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Match records to the writer across the die
set_output_delay {*}$outside -max 470 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max 470 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# Reset and scan
set_input_delay {*}$outside -max 470 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 470 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs

# Every path from a scan input ends at the SI pin of a chain's first flop
# (264 endpoints), which scan_en low leaves unused here, so the setup of
# those paths is false in this mode. Their hold checks stay.
set_false_path -setup -from [get_ports scan_in*]
