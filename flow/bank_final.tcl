# Partition finish: fill, supply connections, final views and timing on extracted wires
source [file join [file dirname [info script]] common.tcl]
source [bank_settings_file]

set build_dir $::env(BUILD_DIR)
set_threads
read_physical_views
read_corners {SS FF}
read_db $build_dir/7_route.odb
set channel [open [report_file 8_final.rpt] w]
puts $channel [format "utilization %.2f%% before fill" [core_utilization]]
close $channel

# Fill every gap in the rows, then tie every new cell to the rails
set fill_cells {}
foreach tag $vt_tags {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
step_done fill

write_db $build_dir/8_final.odb.part
file rename -force $build_dir/8_final.odb.part $build_dir/8_final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
step_done write

# Timing on wires extracted with the platform's rules. The extraction goes
# through a SPEF file, since extract_parasitics alone left every net
# unannotated in the timer.
set ::clock_tree_built 1
read_flow_sdc $::env(BANK_SDC)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [report_file 8_final.spef]
foreach scene {ss ff} {
  read_spef -corner $scene [report_file 8_final.spef]
}
report_timing_summary 8_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 8_final_electrical.rpt]
report_cells_by_module 8_final
