# Top global route: congestion report and map, repair on the routed estimate
source [file join [file dirname [info script]] top_common.tcl]

open_checkpoint 5_cts.odb
set ::clock_tree_built 1
read_flow_sdc $sdc_file

proc save_die_image {path} {
  set die [[ord::get_db_block] getDieArea]
  save_image -area [list 0 0 [to_microns [$die xMax]] [to_microns [$die yMax]]] -width 1600 $path
}

# Picture of the placed top, without the supply grid
if {[gui::enabled]} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_die_image $build_dir/tse_top_placed.png
}

# The clock trunk keeps its wide rule, and the clock layers
# are M6 and M7, where the tree stage estimates the trunk. On M4 and M5 the
# trunk shared the strip's congestion: the way from the centre to the half
# repeaters took 588 um for about 220, and the partition pins of run clk-4
# came at up to 528 ps (trial trunk-1). The router gives the clock layers to
# every clock net that drives no register, so the upper levels of the trees
# under the taps move up with the trunk. Neither a signal type on those nets
# nor disabled arcs at the taps kept them off (trials trunk-4 and trunk-5).
source $flow_dir/top_clock.tcl
if {$clock_trunk_wide} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end]
  utl::report "Clock trunk: three times the width, clock layers $clock_trunk_layers"
} else {
  # Under the centre's congestion the router dropped the rule itself, one
  # net a round of ten congestion iterations (nine minutes each), so the
  # runs along the strip lose it here. The root and the run up the west
  # channel keep it.
  set single_width 0
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clock_(trunk_east|west_half|west_near|west_far|east_half|east_near|east_far)_[0-9]+_out$} [$net getName]]} {
      $net setNonDefaultRule NULL
      incr single_width
    }
  }
  utl::report "Clock trunk: $single_width runs in the strip at single width"
}

# Every layer keeps some room for the detailed router. M2 keeps less than
# half, which it had at first: it then carried half of the overflow, and
# the rails are already blockages in the router's grid.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3-M7 0.2
tee -file [report_file 6_grt_congestion.rpt] "global_route -congestion_iterations $grt_congestion_iterations -allow_congestion -verbose \
  -congestion_report_file [report_file 6_grt_congestion_cells.rpt]"
step_done global_route

# Overflow from the router's last congestion table
proc total_overflow {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -line {^Total\s.*\s([0-9]+)\s*$} [lindex [regexp -all -inline -line {^Total\s.*$} $text] end] -> overflow]} {
    error "no congestion table in $path"
  }
  return $overflow
}

# The congestion map is drawn before the overflow is judged
if {[gui::enabled]} {
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_die_image $build_dir/tse_top_congestion.png
  gui::set_display_controls "Heat Maps/Routing Congestion" visible false
}
set overflow [total_overflow [report_file 6_grt_congestion.rpt]]
utl::report "Global route: overflow $overflow"
set channel [open [report_file 6_grt_overflow.rpt] w]
puts $channel "global route overflow $overflow"
close $channel
if {$overflow} {
  # The first full pass goes on to detailed routing with what is left, so
  # that the rule decks count it; the overflow stays in its report
  write_db $build_dir/6_grt_overflow.odb
  utl::report "Warning: global route left an overflow of $overflow, see [report_file 6_grt_congestion_cells.rpt]"
}

estimate_parasitics -global_routing
report_timing_summary 6_grt_before_repair

# Repair on the global route's estimate; the new cells are routed
# incrementally. On the placement's estimate (run top-s5c) it saw 11 slew
# misses and met hold, and the routed design then missed hold by 71 ps at FF
# with 3,013 slew misses: the routes detour round the centre. On this
# estimate, tried on run top-s5c's tree: 654 slew misses mended (15 min),
# setup -236.9 ps at SS against -325.7, hold +4.4 ps at FF against -82.1,
# 35 min in all (runs/top_grt_repair.rst). Buffer removal is left out: its
# first move stopped the incremental router with GRT-0229 (an edge usage of
# 65535, a count run below zero). Each global_route call sets whether
# congestion may stay, so the closing one says so again.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
step_done repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
step_done repair_setup
# Hold margin: at 8 ps, run release-1.0 still missed hold at FF on
# sign-off's extraction by up to 10.4 ps (23 endpoints, scan hops between
# the result stores), which left the ECO stage to mend them
repair_timing -hold -hold_margin 15 -setup_margin 0 -skip_buffer_removal
detailed_placement
check_placement -verbose
tee -file [report_file 6_grt_incremental.rpt] "global_route -end_incremental -allow_congestion \
  -congestion_report_file [report_file 6_grt_incremental_cells.rpt]"
step_done repair

estimate_parasitics -global_routing
write_db $build_dir/6_grt.odb
report_cell_counts 6_grt
report_timing_summary 6_grt
report_bank_paths 6_grt ss
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 6_grt_electrical.rpt]
