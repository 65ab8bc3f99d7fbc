# Top detailed route: signals on M2 to M7 over the global route's guides
source [file join [file dirname [info script]] top_common.tcl]

open_checkpoint 6_grt.odb
set ::clock_tree_built 1
read_flow_sdc $sdc_file

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc [report_file 7_route_drc.rpt] -verbose 1
step_done detailed_route

# The router's own markers after its last pass
set violations 0
if {[file exists [report_file 7_route_drc.rpt]]} {
  set channel [open [report_file 7_route_drc.rpt]]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
utl::report "Detailed route: $violations violations"

if {$violations} {
  write_db $build_dir/7_route_failed.odb
  error "detailed route left $violations violations, see [report_file 7_route_drc.rpt]"
}
write_db $build_dir/7_route.odb
