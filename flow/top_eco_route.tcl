# Top timing ECO, second session: detailed route of the rerouted nets, fill
# and the views. The router runs apart from the repair and its three
# corners of parasitics, since it took some 20 GB on the full top.
source [file join [file dirname [info script]] top_common.tcl]

# The router needs no timing, so the session holds only the layout.
set stage $::env(ECO_STAGE)
set_threads
read_db $build_dir/${stage}_grt.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Signal nets that the repair left without wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
utl::report "ECO: $unrouted nets to route"
file delete -force [report_file ${stage}_drc.rpt]

# The router runs on the whole routed database, the nets that the repair
# left without wires having guides from the incremental global route.
# It rips up and routes every net again in its first pass, so the stage
# takes about as long as the first detailed route, but every wire is
# checked against every other. Until run release-1.0 the stage held each
# routed net as fixed special wiring and routed only the rest (17 min):
# the router then left 121 corner-spacing and end-of-line markers between
# the held and the new wires, which sign-off's rule deck found and the
# router did not (runs/top_eco.rst).
if {$unrouted} {
  detailed_route -droute_end_iter $droute_end_iter -output_drc [report_file ${stage}_drc.rpt] -verbose 1
}
step_done detailed_route

set violations 0
if {[file exists [report_file ${stage}_drc.rpt]]} {
  set channel [open [report_file ${stage}_drc.rpt]]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
utl::report "Detailed route: $violations violations"
set channel [open [report_file ${stage}_violations.rpt] w]
puts $channel "detailed route violations $violations"
close $channel

# Fill and supply pins as in the finish stage
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
global_connect
check_placement -verbose
step_done fill

write_db $build_dir/$stage.odb.part
file rename -force $build_dir/$stage.odb.part $build_dir/$stage.odb
write_def $build_dir/$stage.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/$stage.v
report_cell_counts $stage
step_done views
