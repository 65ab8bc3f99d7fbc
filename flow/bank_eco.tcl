# Partition timing ECO on the routed database, timed on sign-off's parasitics
source [file join [file dirname [info script]] common.tcl]
source [bank_settings_file]

set build_dir $::env(BUILD_DIR)
set stage $::env(ECO_STAGE)
set corners {SS TT FF}
set_threads
read_physical_views
read_corners $corners
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_sdc $::env(BANK_SDC)
set_design_dont_use

# Sign-off's wires of this database
set_wire_parasitics
foreach corner $corners {
  read_spef -corner [string tolower $corner] $::env(ECO_SPEF_DIR)/$corner.spef
}
report_parasitic_annotation

# Clock arrival of a pin at one corner, in ps, midway between early and late
proc clock_arrival {pin scene} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk $scene]} {
    return ""
  }
  return [expr {[dict get $found clk $scene] * 1e12}]
}

# Insertion delay at the flops and SRAMs, and slack at every corner
proc report_eco_timing {name} {
  sta::worst_slack_cmd max
  set channel [open [report_file ${name}_clock.rpt] w]
  foreach scene {ss ff} {
    set flops {}
    set srams {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set cell [[[$pin instance] cell] name]
      if {[string match ICG* $cell]} continue
      set time [clock_arrival $pin $scene]
      if {$time eq ""} continue
      if {$cell eq $::macro_master} {
        lappend srams [list [get_full_name [$pin instance]] $time]
      } else {
        lappend flops $time
      }
    }
    set low [tcl::mathfunc::min {*}$flops]
    set high [tcl::mathfunc::max {*}$flops]
    set mean [expr {[tcl::mathop::+ {*}$flops] / double([llength $flops])}]
    puts $channel [format "%s flops: %d sinks, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
                     $scene [llength $flops] $low $mean $high [expr {$high - $low}]]
    foreach entry [lsort -index 0 $srams] {
      lassign $entry sram time
      puts $channel [format "%s SRAM %-36s insertion %.1f ps, %+.1f ps against the flops' mean" \
                       $scene $sram $time [expr {$time - $mean}]]
    }
  }
  close $channel

  set channel [open [report_file ${name}_timing.rpt] w]
  foreach corner $::corners {
    set scene [string tolower $corner]
    lassign [slack_figures $scene] setup total hold
    set setup_misses [llength [sta::find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 \
                                 -endpoint_path_count 1 -slack_max 0]]
    set hold_misses [llength [sta::find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                                -endpoint_path_count 1 -slack_max 0]]
    puts $channel [format "%-3s setup WNS %8.1f ps  TNS %10.1f ps  %3d endpoints  hold WNS %8.1f ps  %3d endpoints" \
                     $scene $setup $total $setup_misses $hold $hold_misses]
  }
  close $channel
  report_checks -scenes ss -path_delay max -group_path_count 5 -fields {slew cap input_pins} -digits 1 \
    > [report_file ${name}_setup_paths_ss.rpt]
  report_checks -scenes ff -path_delay min -group_path_count 5 -fields {slew cap input_pins} -digits 1 \
    > [report_file ${name}_hold_paths_ff.rpt]
  report_checks -scenes tt -path_delay min -group_path_count 5 -fields {slew cap input_pins} -digits 1 \
    > [report_file ${name}_hold_paths_tt.rpt]
  puts [exec cat [report_file ${name}_clock.rpt] [report_file ${name}_timing.rpt]]
}

report_eco_timing ${stage}_before
step_done read

# Placement and pins of every cell and signal net before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                    [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# Repair on the old routes, then the new and resized cells are legalized
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set growth_limit [expr {$target_utilization + $utilization_growth_limit}]
set setup_margin_ps 5
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $growth_limit
step_done repair_setup
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $growth_limit
step_done repair_hold

# repair_timing can leave a few hold endpoints (RSZ-0064). Each gets a
# delay cell in front of it, about 20 ps at FF.
set delay_cell HB2xp67_ASAP7_75t_R
set patched 0
foreach scene [string tolower $corners] {
  foreach path [sta::find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set pin [$path pin]
    if {[$pin is_top_level_port]} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    insert_buffer -buffer_cell $delay_cell -net $net -load_pins [list $pin] \
      -buffer_name eco_hold_$patched -net_name eco_hold_net_$patched
    incr patched
  }
}
utl::report "Delay cells added after hold repair: $patched"

# Only new and resized cells move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $held {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose
step_done legalize

set channel [open [report_file ${stage}_cells.rpt] w]
set added [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    dict incr added "added $master"
  } elseif {[dict get $cells_before $name] ne $master} {
    dict incr added "resized to $master"
  }
}
set removed 0
dict for {name master} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
dict for {change count} $added {
  puts $channel [format "%-44s %5d" $change $count]
}
puts $channel [format "%-44s %5d" removed $removed]
close $channel
puts [exec cat [report_file ${stage}_cells.rpt]]

# Old wires go wherever a pin was added, removed or moved
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::report "Nets to route again: $rerouted"
global_route -end_incremental -congestion_report_file [report_file ${stage}_congestion.rpt]
step_done global_route

# The router can stop on a pin without an access point (DRT-1231), also on
# nets that the repair did not touch. Such a net loses its wires and the
# route runs again. The nets that stopped an earlier run of this stage go
# without their wires from the start, since each stop costs a full route.
set stopped_nets [list {input_request\[21\]}]
foreach name $stopped_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set route_log [report_file ${stage}_route.log]
set attempts 0
while {[catch {tee -file $route_log "detailed_route -output_drc [report_file ${stage}_drc.rpt] -verbose 1"} message]} {
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  incr attempts
  if {$attempts > 2 || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $text -> inst_name pin_name]} {
    error $message
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  set net [[$inst findITerm $pin_name] getNet]
  utl::warn FLW 1 "Net [$net getName] routed again after DRT-1231 at $inst_name/$pin_name"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
step_done detailed_route

# Fill as in the finish stage, then tie every new cell to the rails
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

# Extraction drops the router's patches, so the views are written first
write_db $build_dir/$stage.odb.part
file rename -force $build_dir/$stage.odb.part $build_dir/$stage.odb
write_def $build_dir/$stage.def
write_verilog $build_dir/$stage.v
step_done write

# Extracted with sign-off's rules and read back. extract_parasitics alone
# leaves the timer without wires in this build of OpenROAD.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
foreach corner $corners {
  read_spef -corner [string tolower $corner] $build_dir/$stage.spef
}
report_parasitic_annotation
report_eco_timing $stage
report_cells_by_module $stage
