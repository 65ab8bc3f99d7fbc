# Top global route: congestion map and overflow of the strip, timing on the
# routed estimate, pictures
source [file join [file dirname [info script]] top_common.tcl]

open_checkpoint 5_cts.odb
set ::clock_tree_built 1
read_flow_sdc $sdc_file

# Rails take M2, and the upper layers keep some room for the detailed router
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.2
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file [report_file 6_grt_congestion.rpt]
step_done global_route

estimate_parasitics -global_routing
write_db $build_dir/6_grt.odb
report_cell_counts 6_grt
report_timing_summary 6_grt
report_bank_paths 6_grt ss
report_bank_paths 6_grt ff

# Pictures: the layout without the supply grid, and the congestion map
if {[gui::enabled]} {
  set die [[ord::get_db_block] getDieArea]
  set area [list 0 0 [to_microns [$die xMax]] [to_microns [$die yMax]]]
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -area $area -width 1600 $build_dir/tse_top_layout.png
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -area $area -width 1600 $build_dir/tse_top_congestion.png
}
