# Partition global route: congestion map, repair on the routed estimate
source [file join [file dirname [info script]] common.tcl]
source [bank_settings_file]

set build_dir $::env(BUILD_DIR)
set_threads
read_physical_views
read_corners {SS FF}
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_flow_sdc $::env(BANK_SDC)
set_design_dont_use
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Rails take much of M2, so it gets the largest share kept back
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congested_cells [report_file 6_grt_congestion_cells.rpt]
tee -file [report_file 6_grt_congestion.rpt] \
  "global_route -congestion_iterations 30 -verbose -congestion_report_file $congested_cells"
step_done global_route

# ASAP7's technology LEF has no antenna rules, so there is nothing to repair
estimate_parasitics -global_routing
report_timing_summary 6_grt_pre_repair

# Repair on the routed estimate, routed again incrementally
set growth_limit [expr {$target_utilization + $utilization_growth_limit}]
# Buffer removal is left out, as at the top: with the 12 ps hold margin its
# moves stopped the incremental router with GRT-0228 (an edge usage of
# 65535, a count run below zero)
global_route -start_incremental
repair_timing -setup -setup_margin 5 -max_utilization $growth_limit -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $growth_limit \
  -max_buffer_percent $hold_buffer_percent -skip_buffer_removal
detailed_placement
global_route -end_incremental -congestion_report_file [report_file 6_grt_incremental_congestion.rpt]
step_done repair
check_placement -verbose
estimate_parasitics -global_routing

# The incremental route moves the estimate: in run bank-s6b the repair met
# its 12 ps hold margin at FF and the rerouted estimate read -17.5 ps, on
# scan hops whose capturing clock leaves came out later once the hold
# buffers were legalized and their nets rerouted. Hold is repaired again
# on the new estimate, while the estimate still misses.
for {set pass 1} {$pass <= 2} {incr pass} {
  lassign [slack_figures ff] setup total hold
  lassign [slack_figures ss] setup_ss total_ss hold_ss
  utl::report [format "Hold after incremental route %d: %.1f ps at FF, %.1f ps at SS" $pass $hold $hold_ss]
  if {min($hold, $hold_ss) >= 0} break
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $growth_limit \
    -max_buffer_percent $hold_buffer_percent -skip_buffer_removal
  detailed_placement
  global_route -end_incremental -congestion_report_file [report_file 6_grt_incremental_congestion_$pass.rpt]
  check_placement -verbose
  estimate_parasitics -global_routing
  step_done hold_pass_$pass
}

write_db $build_dir/6_grt.odb
step_done write
report_timing_summary 6_grt
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 6_grt_electrical.rpt]
