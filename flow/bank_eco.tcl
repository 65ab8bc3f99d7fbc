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

# Threshold swaps only. A swap keeps a cell's layout and pins, so every
# route stays. Repair with new hold buffers was tried first: routing 346
# touched nets took the router 25 minutes a pass over the whole partition,
# with 584 violations after the first, where new cells sat under old wires.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

proc swap_threshold {inst tag} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> base old]} {
    return 0
  }
  if {$old eq $tag || [string match ICG* $master] || [string match TAP* $master]} {
    return 0
  }
  set new [[ord::get_db] findMaster $base$tag]
  if {$new eq "NULL"} {
    return 0
  }
  $inst swapMaster $new
  return 1
}

proc failing_paths {kind scene margin} {
  return [sta::find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max [expr {$margin * 1e-12}]]
}

# The clock buffer that drives a flop
proc clock_driver {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no clock driver for [$inst getName]"
}

# Setup: every cell on a path short of the margin at SS goes to SLVT.
# Hold: the flop that launches a path short of the margin at any corner
# goes from LVT to RVT, which lengthens its clock-to-output by about 7 ps
# at FF. Where that is not enough, its leaf clock buffer goes to RVT too,
# which delays the few flops on that leaf by some picoseconds; the
# partition's mean insertion, to which the top is balanced, barely moves.
# Where the launching side has nothing left to swap, the capturing flop's
# leaf buffer goes to SLVT, which clocks that leaf's flops earlier, if
# every setup check of those flops at SS has the capture margin to spare.
# In run bank-s6b the launching side was spent on 14 scan hops in
# g_queue[2], whose capturing leaf took 62 ps at FF against 33 ps at the
# launching one. A leaf swapped to SLVT is not swapped back.
set setup_margin_ps 5
set capture_margin_ps 25
set swapped_setup 0
set swapped_hold 0
set swapped_capture 0
set capture_leaves [dict create]

# Worst setup slack at SS, in ps, over the data pins of the flops on a net
proc leaf_setup_slack {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach name {D SI SE} {
      if {[$inst findITerm $name] eq "NULL"} continue
      set pin [sta::find_pin "[$inst getName]/$name"]
      if {$pin eq "NULL" || $pin eq ""} {
        error "no timing pin [$inst getName]/$name"
      }
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    return -1e9
  }
  set paths [sta::find_timing_paths -path_delay max -scenes ss -to $pins -group_path_count 1 \
               -endpoint_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [expr {[get_property [lindex $paths 0] slack] * 1e12}]
}

# The capturing flop's leaf buffer to SLVT, once per leaf
proc swap_capture_leaf {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    return 0
  }
  set driver [clock_driver $inst]
  set name [$driver getName]
  if {[dict exists $::capture_leaves $name]} {
    return 0
  }
  dict set ::capture_leaves $name 1
  set slack [leaf_setup_slack [[$inst findITerm CLK] getNet]]
  if {$slack < $::capture_margin_ps} {
    utl::report [format "Capture leaf %s kept: setup slack %.1f ps at SS" $name $slack]
    return 0
  }
  return [swap_threshold $driver SL]
}
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach path [failing_paths max ss $setup_margin_ps] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[swap_threshold $inst SL]} {
        incr changed
        incr swapped_setup
      }
    }
  }
  foreach scene [string tolower $corners] {
    # Path objects go stale once a swap is timed, so their pins come first
    set ends {}
    foreach path [failing_paths min $scene $hold_margin_ps] {
      lappend ends [list [get_property $path startpoint] [get_property $path endpoint]]
    }
    foreach end $ends {
      lassign $end pin endpoint
      if {[$pin is_top_level_port]} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set master [[$inst getMaster] getName]
      if {![string match SDFH* $master]} continue
      if {[string match *_L $master]} {
        set swapped [swap_threshold $inst R]
      } elseif {![dict exists $capture_leaves [[clock_driver $inst] getName]]} {
        set swapped [swap_threshold [clock_driver $inst] R]
      } else {
        set swapped 0
      }
      if {!$swapped} {
        set swapped [swap_capture_leaf $endpoint]
        incr swapped_capture $swapped
      }
      incr changed $swapped
      incr swapped_hold $swapped
    }
  }
  utl::report "Threshold swaps, round $round: $changed"
  if {!$changed} break
}

# A driver over the slew limit gets its SLVT twin, which keeps the wires
set swapped_slew 0
set path [report_file ${stage}_electrical_swap.rpt]
report_check_types -max_slew -violators > $path
set channel [open $path]
set violators [read $channel]
close $channel
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    incr swapped_slew [swap_threshold [sta::sta_to_db_inst [$driver instance]] SL]
  }
}
utl::report "Slew drivers swapped to SLVT: $swapped_slew"
step_done swap

set channel [open [report_file ${stage}_cells.rpt] w]
set swaps [dict create]
foreach inst [$block getInsts] {
  set before [dict get $cells_before [$inst getName]]
  set after [[$inst getMaster] getName]
  if {$before ne $after} {
    dict incr swaps "$before -> $after"
  }
}
dict for {change count} $swaps {
  puts $channel [format "%-64s %5d" $change $count]
}
puts $channel [format "%-64s %5d" "swapped for setup" $swapped_setup]
puts $channel [format "%-64s %5d" "swapped for hold" $swapped_hold]
puts $channel [format "%-64s %5d" "of which capturing leaves to SLVT" $swapped_capture]
puts $channel [format "%-64s %5d" "slew drivers to SLVT" $swapped_slew]
close $channel
puts [exec cat [report_file ${stage}_cells.rpt]]
report_eco_timing ${stage}_swapped

# Views of the swapped database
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
