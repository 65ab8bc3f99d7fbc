# Top placement: global placement, repeaters on the crossbar, timing repair,
# detailed placement
source [file join [file dirname [info script]] top_common.tcl]

open_checkpoint 3_pdn.odb

# Global placement
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -density 0.55 -timing_driven -routability_driven -pad_left 1 -pad_right 1
report_cell_counts global_place

# Repeaters: every request bit fans out to eight partitions across the die
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
report_cell_counts repair_design

# Setup repair at SS before legalising
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_cell_counts place
report_cells_by_module place
report_timing_summary place
write_db $build_dir/4_place.odb
