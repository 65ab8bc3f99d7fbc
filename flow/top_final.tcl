# Top final stage: fill, final views, extracted timing, clock levels and the
# picture of the routed top
source [file join [file dirname [info script]] top_common.tcl]

open_checkpoint 7_route.odb
source $flow_dir/top_clock.tcl
set ::clock_tree_built 1
read_flow_sdc $sdc_file
set block [ord::get_db_block]

# Fill every gap in the rows, then tie the new cells to the rails. Plain
# filler only: decap cells placed after routing can break spacing to wires.
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
global_connect
check_placement -verbose
step_done fill

# Views. The database and the DEF are written before extraction, which
# drops the router's patches. The netlist leaves out taps and fill.
write_db $build_dir/8_final.odb.part
file rename -force $build_dir/8_final.odb.part $build_dir/8_final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/final.v
step_done views

# Extracted parasitics, read at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/reports/8_final.spef
foreach scene {ss ff} {
  read_spef -corner $scene $build_dir/reports/8_final.spef
}
step_done extraction

report_cell_counts 8_final
report_timing_summary 8_final
report_bank_paths 8_final ss
report_bank_paths 8_final ff
report_clock_levels [report_file 8_final_clock.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 8_final_electrical.rpt]

# Picture of the routed top, without the supply grid
if {[gui::enabled]} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  set die [$block getDieArea]
  save_image -area [list 0 0 [to_microns [$die xMax]] [to_microns [$die yMax]]] -width 1600 $build_dir/tse_top_routed.png
}
