# Top detailed route over the global route's guides, on the layers that
# open_checkpoint sets (signals M2 to M7)
source [file join [file dirname [info script]] top_common.tcl]

open_checkpoint 6_grt.odb
set ::clock_tree_built 1
read_flow_sdc $sdc_file

# The router stops after a set number of passes, so that a first pass
# with congestion left ends in bounded time
detailed_route -droute_end_iter $droute_end_iter -output_drc [report_file 7_route_drc.rpt] -verbose 1
step_done detailed_route

# The router's own markers after its last pass
set violations 0
if {[file exists [report_file 7_route_drc.rpt]]} {
  set channel [open [report_file 7_route_drc.rpt]]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
utl::report "Detailed route: $violations violations"

# What is left goes on to the finish stage like the partition's, so that
# sign-off's own rule decks count it; the count stays in the log and in a
# report of its own
set channel [open [report_file 7_route_violations.rpt] w]
puts $channel "detailed route violations $violations"
close $channel
if {$violations} {
  utl::report "Warning: detailed route left $violations violations, see [report_file 7_route_drc.rpt]"
}
write_db $build_dir/7_route.odb
