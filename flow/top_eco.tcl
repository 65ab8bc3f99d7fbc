# Top timing ECO on the routed database, timed on sign-off's parasitics:
# hold and slew repair, then legalisation and the incremental global route
source [file join [file dirname [info script]] top_common.tcl]

set stage $::env(ECO_STAGE)
set corners {SS TT FF}
set shift_sdc $::env(SHIFT_SDC)
set_threads
read_corners $corners
foreach corner $corners {
  read_liberty -corner [string tolower $corner] $bank_views/tse_bank_[string tolower $corner].lib
}
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_sdc $sdc_file
set_max_transition 320 [current_design]
set_wire_parasitics
set_design_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Sign-off's wires of this database
foreach corner $corners {
  read_spef -corner [string tolower $corner] $::env(ECO_SPEF_DIR)/$corner.spef
}
report_parasitic_annotation

proc count_violations {path} {
  set channel [open $path]
  set count [regexp -all -line {VIOLATED} [read $channel]]
  close $channel
  return $count
}

# Slack and misses at every corner, and pins over the slew limit
proc report_eco_timing {name} {
  set path [report_file ${name}_timing.rpt]
  set channel [open $path w]
  foreach corner $::corners {
    set scene [string tolower $corner]
    lassign [slack_figures $scene] setup total hold
    set setup_misses [llength [sta::find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 \
                                 -endpoint_path_count 1 -slack_max 0]]
    set hold_misses [llength [sta::find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                                -endpoint_path_count 1 -slack_max 0]]
    puts $channel [format "%-3s setup WNS %8.1f ps  TNS %10.1f ps  %5d endpoints  hold WNS %8.1f ps  %4d endpoints" \
                     $scene $setup $total $setup_misses $hold $hold_misses]
  }
  report_check_types -max_slew -max_capacitance -violators > [report_file ${name}_electrical.rpt]
  puts $channel "pins or nets over a slew or capacitance limit: [count_violations [report_file ${name}_electrical.rpt]]"
  close $channel
  report_checks -scenes ff -path_delay min -group_path_count 5 -fields {slew cap input_pins} -digits 1 \
    > [report_file ${name}_hold_paths_ff.rpt]
  report_checks -scenes ss -path_delay max -group_path_count 5 -fields {slew cap input_pins} -digits 1 \
    > [report_file ${name}_setup_paths_ss.rpt]
  puts [exec cat $path]
}

report_eco_timing ${stage}_before
step_done read

# Cells as routed, so that only new and resized cells move later
remove_fillers
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# The router's layer adjustments are not kept in the database, so they
# are set as the global route stage set them
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3-M7 0.2
global_route -start_incremental -allow_congestion

# Slew and capacitance, then hold. The margins leave room for the detour of
# the rerouted nets, whose new stretches are timed on the placement's
# estimate until sign-off extracts them.
# Every change costs a detailed route beside held wiring, where the router
# misses some spacing rules, so the stage repairs only what sign-off's
# timing misses: hold below zero at some corner in either mode, or a pin
# over a slew or capacitance limit that is not on a do-not-touch net. A
# hold margin of 10 ps mended 1,315 endpoints on run release-1.0's
# database (trial eco-rel-plain), 5 ps mended 77 on run top-s9f's.
set eco_hold_margin 5
proc hold_misses {} {
  set count 0
  foreach corner $::corners {
    incr count [llength [sta::find_timing_paths -path_delay min -scenes [string tolower $corner] \
                           -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  }
  return $count
}
proc electrical_misses {} {
  set path [report_file ${::stage}_electrical_scan.rpt]
  report_check_types -max_slew -max_capacitance -violators > $path
  set channel [open $path]
  set count 0
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      incr count
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || ![$net isDoNotTouch]} {
      incr count
    }
  }
  close $channel
  return $count
}
set func_hold_misses [hold_misses]
source $shift_sdc
set_max_transition 320 [current_design]
set shift_hold_misses [hold_misses]
read_flow_sdc $sdc_file
set_max_transition 320 [current_design]
set repair_electrical [electrical_misses]
utl::report "ECO: $func_hold_misses func and $shift_hold_misses shift hold misses, $repair_electrical slew misses outside do-not-touch nets"

if {$repair_electrical} {
  repair_design -slew_margin 10 -cap_margin 10
}
step_done repair_design
if {$func_hold_misses || $shift_hold_misses} {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -skip_buffer_removal
}
step_done repair_hold_func
report_eco_timing ${stage}_func

# Shift mode holds scan_en at 1 and changes only the period and the port
# delays, which hold does not see; its misses should be none after the
# functional pass, whose scan_en is left free
source $shift_sdc
set_max_transition 320 [current_design]
report_eco_timing ${stage}_shift
if {$func_hold_misses || $shift_hold_misses} {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -skip_buffer_removal
}
step_done repair_hold_shift
read_flow_sdc $sdc_file
set_max_transition 320 [current_design]

# Legalise only new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
step_done legalise

# Every net on a new or resized cell loses its wires and is routed again
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "ECO: [llength $changed] new or resized cells, [dict size $rerouted] nets to route again"
set channel [open [report_file ${stage}_changed_cells.txt] w]
foreach inst $changed {
  puts $channel [$inst getName]
}
close $channel

tee -file [report_file ${stage}_incremental.rpt] "global_route -end_incremental -allow_congestion \
  -congestion_report_file [report_file ${stage}_incremental_cells.rpt]"
step_done global_route

set channel [open [report_file ${stage}_cells.rpt] w]
set changes [dict create]
foreach inst $changed {
  set name [$inst getName]
  set before [expr {[dict exists $masters_before $name] ? [dict get $masters_before $name] : "(new)"}]
  dict incr changes "$before -> [[$inst getMaster] getName]"
}
dict for {change count} $changes {
  puts $channel [format "%-64s %5d" $change $count]
}
puts $channel [format "%-64s %5d" "cells changed" [llength $changed]]
puts $channel [format "%-64s %5d" "nets routed again" [dict size $rerouted]]
close $channel
report_eco_timing ${stage}_repaired

write_db $build_dir/${stage}_grt.odb.part
file rename -force $build_dir/${stage}_grt.odb.part $build_dir/${stage}_grt.odb
