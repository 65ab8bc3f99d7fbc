# Partition detailed route
source [file join [file dirname [info script]] common.tcl]
source [bank_settings_file]

set build_dir $::env(BUILD_DIR)
set_threads
read_physical_views
read_db $build_dir/6_grt.odb
if {![grt::have_routes]} {
  error "6_grt.odb holds no global route"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route \
  -output_drc [report_file 7_route_drc.rpt] -verbose 1
step_done detailed_route

write_db $build_dir/7_route.odb
step_done write
