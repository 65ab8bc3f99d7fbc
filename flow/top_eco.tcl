# Top timing ECO on the routed database, timed on sign-off's parasitics:
# setup by threshold swaps and slower clock buffers (no new wires), then
# sizing on what setup misses remain, hold and slew repair where misses
# remain, legalisation and the incremental global route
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

proc nets_without_wires {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}
set unrouted_before_swaps [nets_without_wires]

# Setup by threshold swaps, before the incremental global route opens: a
# swap made while it is open cost the nets of every swapped cell their
# wires (6,476 nets in a first try of trial eco-vt).
# A cell and its SLVT twin have the same
# outline and pins (the kit's LEFs differ only in the implant layers), so
# a swap keeps every wire and needs no route. On run release-1.1's routed
# database, swapping the LVT and RVT cells of every path within 10 ps of
# failing at SS, flops included, took setup from -87.6 to -8.9 ps in two
# rounds (2,803 cells), with hold at FF from +2.6 to +1.1 ps (trial eco-vt
# in the record of the timing ECO). A swap on a path that then misses hold
# at some corner in either mode is undone.
proc base_master {name} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base]} {
    return $base
  }
  return $name
}
proc failing_setup_paths {{margin 0}} {
  return [sta::find_timing_paths -path_delay max -scenes ss -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $margin]
}
# Sign-off read run release-1.1's slack 0.9 ps below the flow's, so the
# swaps take paths within 10 ps of failing and the leaves those within 5
set swap_setup_margin 10.0
set leaf_setup_margin 5.0
proc swappable_path_cells {path_ends} {
  set found [dict create]
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {[regexp {^(clkbuf|clock_|delaybuf)} $name]} continue
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL" || [$db_inst isDoNotTouch]} continue
      set master [[$db_inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base]} continue
      if {[regexp {^ICG} $master]} continue
      dict set found $name $master
    }
  }
  return $found
}
set vt_swapped [dict create]
for {set round 0} {$round < 4} {incr round} {
  set cells [swappable_path_cells [failing_setup_paths $swap_setup_margin]]
  if {[dict size $cells] == 0} break
  dict for {name master} $cells {
    set twin [get_lib_cells -quiet */[base_master $master]SL]
    if {$twin eq ""} continue
    replace_cell [get_cells $name] [lindex $twin 0]
    if {![dict exists $vt_swapped $name]} {
      dict set vt_swapped $name $master
    }
  }
  lassign [slack_figures ss] setup
  utl::report "ECO: threshold swap round $round, [dict size $cells] cells, [dict size $vt_swapped] in all, setup $setup ps at SS"
}
# Undo swaps on paths that miss hold at some corner in either mode
proc undo_swaps_on_hold_misses {} {
  set undone 0
  foreach corner $::corners {
    foreach path_end [sta::find_timing_paths -path_delay min -scenes [string tolower $corner] \
                        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} continue
        set name [get_full_name [$pin instance]]
        if {[dict exists $::vt_swapped $name]} {
          set master [dict get $::vt_swapped $name]
          replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
          dict unset ::vt_swapped $name
          incr undone
        }
      }
    }
  }
  return $undone
}
set undone 0
for {set round 0} {$round < 3} {incr round} {
  set count [undo_swaps_on_hold_misses]
  source $shift_sdc
  set_max_transition 320 [current_design]
  incr count [undo_swaps_on_hold_misses]
  read_flow_sdc $sdc_file
  set_max_transition 320 [current_design]
  incr undone $count
  if {$count == 0} break
}
utl::report "ECO: [dict size $vt_swapped] threshold swaps kept, $undone undone for hold"

# What swaps leave is taken by useful skew at the capture side: the leaf
# buffer that clocks a failing endpoint gets its next slower twin (SLVT to
# LVT, LVT to RVT), which delays that leaf's flops by some 5 to 10 ps at
# SS and keeps the wires. A swap stays only if setup at SS gets better and
# hold at no corner gets worse than before or below the margin.
set leaf_hold_margin 3.0
proc slower_twin {master} {
  if {[regexp {^(.*_ASAP7_75t_)SL$} $master -> base]} {
    return ${base}L
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $master -> base]} {
    return ${base}R
  }
  return ""
}
proc hold_worst {} {
  set worst {}
  foreach corner $::corners {
    lappend worst [sta::time_sta_ui [sta::worst_slack_scene [get_scenes [string tolower $corner]] min]]
  }
  return $worst
}
# Worst slack at SS, and the sum of what paths lack to the margin
proc setup_state {} {
  set scene [get_scenes ss]
  set short 0.0
  foreach path_end [failing_setup_paths $::leaf_setup_margin] {
    set short [expr {$short + [sta::time_sta_ui [$path_end slack]] - $::leaf_setup_margin}]
  }
  return [list [sta::time_sta_ui [sta::worst_slack_scene $scene max]] $short]
}
# The clock buffers of a flop's own branch, from its leaf up to its tap.
# Where a leaf cannot be slowed because a short path between two of its
# own flops then misses hold, a buffer higher up delays both ends alike.
proc capture_clock_buffers {inst} {
  set found {}
  set pin [get_pins -quiet [get_full_name $inst]/CLK]
  for {set level 0} {$level < 12 && $pin ne ""} {incr level} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} break
    set name [get_full_name [$driver instance]]
    if {![regexp {^(clkbuf_|delaybuf_|clock_tap_)} $name]} break
    lappend found $name
    set pin [get_pins -quiet $name/A]
  }
  return $found
}
set leaf_swapped [dict create]
set leaf_tried [dict create]
for {set round 0} {$round < 80} {incr round} {
  set path_ends [failing_setup_paths $leaf_setup_margin]
  if {$path_ends eq ""} break
  set leaf ""
  foreach path_end $path_ends {
    foreach name [capture_clock_buffers [[$path_end pin] instance]] {
      if {[dict exists $leaf_tried $name]} continue
      set leaf $name
      break
    }
    if {$leaf ne ""} break
  }
  if {$leaf eq ""} break
  dict set leaf_tried $leaf 1
  set master [get_property [get_cells $leaf] ref_name]
  set twin [slower_twin $master]
  if {$twin eq "" || [get_lib_cells -quiet */$twin] eq ""} continue
  lassign [setup_state] wns tns
  set hold_before [hold_worst]
  replace_cell [get_cells $leaf] [lindex [get_lib_cells */$twin] 0]
  lassign [setup_state] new_wns new_tns
  set keep [expr {$new_wns >= $wns && $new_tns > $tns}]
  foreach before $hold_before after [hold_worst] {
    if {$after < $before && $after < $leaf_hold_margin} {
      set keep 0
    }
  }
  if {$keep} {
    if {![dict exists $leaf_swapped $leaf]} {
      dict set leaf_swapped $leaf $master
    }
    # The same leaf may go one step slower still
    dict unset leaf_tried $leaf
  } else {
    replace_cell [get_cells $leaf] [lindex [get_lib_cells */$master] 0]
  }
  utl::report [format "ECO: clock buffer %s %s -> %s %s, setup %.1f -> %.1f ps, short of the margin %.1f -> %.1f ps" \
                 $leaf $master $twin [expr {$keep ? "kept" : "undone"}] $wns $new_wns $tns $new_tns]
}
# Scan shift paths into a slowed leaf's flops: a leaf whose flops then
# miss hold in shift mode goes back to its own threshold
if {[dict size $leaf_swapped]} {
  source $shift_sdc
  set_max_transition 320 [current_design]
  set undone_leaves 0
  foreach corner $::corners {
    foreach path_end [sta::find_timing_paths -path_delay min -scenes [string tolower $corner] \
                        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      foreach name [capture_clock_buffers [[$path_end pin] instance]] {
        if {[dict exists $leaf_swapped $name]} {
          replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $leaf_swapped $name]] 0]
          dict unset leaf_swapped $name
          incr undone_leaves
        }
      }
    }
  }
  read_flow_sdc $sdc_file
  set_max_transition 320 [current_design]
  utl::report "ECO: $undone_leaves slowed leaves undone for shift hold"
}
utl::report "ECO: [dict size $leaf_swapped] clock buffers slowed"
step_done vt_swap
report_eco_timing ${stage}_swapped

# A driver over the slew limit first gets its SLVT twin, which keeps the wires
proc swap_slew_drivers {} {
  set path [report_file ${::stage}_electrical_swap.rpt]
  report_check_types -max_slew -violators > $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst_name [get_full_name [$driver instance]]
      set db_inst [sta::sta_to_db_inst [$driver instance]]
      if {$db_inst eq "NULL" || [$db_inst isDoNotTouch]} continue
      set master [[$db_inst getMaster] getName]
      if {![regexp {_ASAP7_75t_(R|L)$} $master]} continue
      set twin [get_lib_cells -quiet */[base_master $master]SL]
      if {$twin eq ""} continue
      replace_cell [get_cells $inst_name] [lindex $twin 0]
      if {![dict exists $::vt_swapped $inst_name]} {
        dict set ::vt_swapped $inst_name $master
      }
      incr count
    }
  }
  return $count
}
utl::report "ECO: [swap_slew_drivers] slew drivers swapped to SLVT"
if {[nets_without_wires] != $unrouted_before_swaps} {
  error "threshold swaps left [expr {[nets_without_wires] - $unrouted_before_swaps}] more nets without wires"
}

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

# Setup misses that the swaps and slower clock buffers leave: the gates on
# the failing paths are sized up, with no new buffers, no pin swaps and no
# threshold swaps (done above, and a swap or a pin swap here would cost
# wires that the changed-cell list below does not name), so that only the
# resized cells move and only their nets are routed again. On run s17's
# routed database one endpoint was left after the swaps, lane 0's column
# clock gate enable at -25.2 ps, behind an INVx1 and an AND4x1 that drive
# long wires. The margin leaves room for the resized cells' moves in
# legalisation. Buffering is left out: on the same database repair's
# buffering stopped the stage with RSZ-0074 (no tree from the global
# routes for a net that it meant to buffer).
set eco_setup_margin 10
set setup_misses [llength [failing_setup_paths]]
utl::report "ECO: $setup_misses setup misses at SS before sizing"
if {$setup_misses} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_last_gasp -skip_pin_swap -skip_vt_swap -skip_crit_vt_swap
}
step_done repair_setup
report_eco_timing ${stage}_sized

# Slew and capacitance, then hold. The margins leave room for the detour of
# the rerouted nets, whose new stretches are timed on the placement's
# estimate until sign-off extracts them.
# Every new or resized cell costs a detailed route beside held wiring, where the router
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
  # A threshold twin keeps the outline and pins, so it neither moves nor
  # needs new wires
  if {![dict exists $masters_before $name] || [base_master [dict get $masters_before $name]] ne [base_master [[$inst getMaster] getName]]} {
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
set swaps [dict create]
dict for {name master} $vt_swapped {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    dict incr swaps "threshold swap [string range $master [string last _ $master] end] -> _SL"
  }
}
dict for {name master} $leaf_swapped {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  dict incr swaps "clock buffer $master -> [[$inst getMaster] getName]"
}
dict for {change count} $swaps {
  puts $channel [format "%-64s %5d" $change $count]
}
puts $channel [format "%-64s %5d" "cells changed" [llength $changed]]
puts $channel [format "%-64s %5d" "nets routed again" [dict size $rerouted]]
close $channel
report_eco_timing ${stage}_repaired

write_db $build_dir/${stage}_grt.odb.part
file rename -force $build_dir/${stage}_grt.odb.part $build_dir/${stage}_grt.odb
