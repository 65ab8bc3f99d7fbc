# Partition placement: global placement, scan stitch, repair, detailed placement
source [file join [file dirname [info script]] common.tcl]
source [bank_settings_file]
source $flow_dir/scan.tcl

set build_dir $::env(BUILD_DIR)
set_threads
read_physical_views
read_corners {SS FF}
read_db $build_dir/3_pdn.odb
read_flow_sdc $::env(BANK_SDC)
set_design_dont_use
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Global placement
global_placement -density $place_density -timing_driven -routability_driven -skip_io
step_done global_placement

# Scan chains by location; the RTL's constant on scan_out then drives nothing
scan_stitch_chains $scan_chain_count $scan_chain_limit
eliminate_dead_logic
step_done scan_stitch

# Electrical repair; every port that switches gets its own buffer
buffer_ports
repair_tie_fanout -separation 2 [get_lib_pins */$tie_low_cell/L]
repair_tie_fanout -separation 2 [get_lib_pins */$tie_high_cell/H]
estimate_parasitics -placement
repair_design
step_done repair_design
detailed_placement
step_done detailed_placement
estimate_parasitics -placement
report_timing_summary 4_place_pre_repair

# Setup repair against ideal clocks
repair_timing -setup -setup_margin 10 -max_utilization [expr {$target_utilization + $utilization_growth_limit}]
step_done repair_timing
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/4_place.odb
step_done write

# Reports
report_timing_summary 4_place
report_cells_by_module 4_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 4_place_electrical.rpt]
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set channel [open [report_file 4_place.rpt] w]
puts $channel [format "placed cells %d (taps and SRAMs aside), SLVT %.1f%%" $cells [expr {100.0 * $slvt / $cells}]]
puts $channel [format "utilization %.2f%% (floorplan %.2f%%)" [core_utilization] \
                 [[odb::dbDoubleProperty_find $block floorplan_utilization] getValue]]
set lengths [lmap chain [scan_trace_chains $scan_chain_count] {llength $chain}]
puts $channel "scan chains $scan_chain_count of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
close $channel

# Congestion from a trial global route, not kept
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set congested_cells [report_file 4_place_congestion_cells.rpt]
tee -file [report_file 4_place_congestion.rpt] -quiet \
  "global_route -verbose -congestion_iterations 30 -allow_congestion -congestion_report_file $congested_cells"
step_done global_route
puts [exec cat [report_file 4_place.rpt]]
