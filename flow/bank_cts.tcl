# Clock tree: registers only, then the SRAM clock pins on the register tree, then repair
source [file join [file dirname [info script]] common.tcl]
source [bank_settings_file]
source $flow_dir/scan.tcl
source $flow_dir/scan_restitch.tcl

set build_dir $::env(BUILD_DIR)
set_threads
read_physical_views
read_corners {SS FF}
read_db $build_dir/4_place.odb
read_flow_sdc $::env(BANK_SDC)
set_design_dont_use
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

# The tree builder would give the SRAMs a macro tree of their own, clocked
# far from the flops. Their clock pins leave the net until the tree is built.
set root_net [[[lindex $macros 0] findITerm clk] getNet]
foreach inst $macros {
  [$inst findITerm clk] disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets
step_done clock_tree_synthesis
set ::clock_tree_built 1
read_flow_sdc $::env(BANK_SDC)
estimate_parasitics -placement

# Clock arrival of a pin at one corner, in ps, midway between early and late
proc clock_arrival {pin_name scene} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk $scene]} {
    return ""
  }
  return [expr {[dict get $found clk $scene] * 1e12}]
}

proc flop_arrivals {scene} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {[string match ICG* $cell] || $cell eq $::macro_master} continue
    set time [clock_arrival [get_full_name $pin] $scene]
    if {$time ne ""} {
      lappend arrivals $time
    }
  }
  return $arrivals
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Scan chains follow the clock arrival at FF, where shift hold is tightest
set scan_arrivals [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    dict set scan_arrivals [[$iterm getInst] getName] [clock_arrival [get_full_name $pin] ff]
  }
}
scan_restitch_by_clock $scan_chain_count $scan_arrivals $scan_bin_ps
eliminate_dead_logic
estimate_parasitics -placement
step_done scan_restitch

# Each SRAM gets a buffer of its own, set beside a driver of the ungated
# register tree and wired to the macro's clock pin. The driver is picked so
# that the pin arrives ahead of the flops' mean by the lead at SS, and by the
# lead scaled with the tree at FF, which gives the SRAMs' 50 ps hold time
# room at the cost of the same time on their read paths. The buffer keeps
# the pin's 25 fF and its wire off the tree.
set targets [dict create]
foreach scene {ss ff} {
  dict set means $scene [mean [flop_arrivals $scene]]
}
foreach scene {ss ff} {
  set lead [expr {$sram_clock_lead_ps * [dict get $means $scene] / [dict get $means ss]}]
  dict set targets $scene [expr {[dict get $means $scene] - $lead}]
}

# The ungated register tree: nets reached from the clock port through buffers
set tree_drivers {}
set pending [list $root_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} {
      lappend tree_drivers $output
      lappend pending [$output getNet]
    }
  }
}

# Delay of the SRAM's own buffer and wire at each corner, modelled as
# a + b * distance and refitted from each round's measurement
proc pick_tree_driver {pin_x pin_y fits} {
  global tree_drivers targets
  set best ""
  set best_error 1e9
  foreach driver $tree_drivers {
    lassign [box_center [[$driver getInst] getBBox]] driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    set error 0.0
    foreach scene {ss ff} {
      set time [clock_arrival [[$driver getInst] getName]/Y $scene]
      if {$time eq ""} {
        set error 1e9
        break
      }
      lassign [dict get $fits $scene] fixed per_dbu
      set error [expr {$error + abs($time + $fixed + $per_dbu * $distance - [dict get $targets $scene])}]
    }
    if {$error < $best_error} {
      set best $driver
      set best_error $error
    }
  }
  return $best
}

set buffer_master [[ord::get_db] findMaster [lindex $clock_buffers 2]]
set buffers {}
set index 0
set first_fit [list 25.0 [expr {0.5 / [to_dbu 1.0]}]]
foreach inst $macros {
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  lassign [box_center [[$inst findITerm clk] getBBox]] pin_x pin_y
  lappend buffers [list $inst $buffer $pin_x $pin_y [dict create ss $first_fit ff $first_fit]]
  incr index
}

for {set round 0} {$round < 3} {incr round} {
  set fitted {}
  foreach entry $buffers {
    lassign $entry inst buffer pin_x pin_y fits
    set driver [pick_tree_driver $pin_x $pin_y $fits]
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [$driver getNet]
    set driver_box [[$driver getInst] getBBox]
    $buffer setLocation [$driver_box xMax] [$driver_box yMin]
    $buffer setPlacementStatus PLACED
    lappend fitted [list $inst $buffer $pin_x $pin_y $fits $driver]
  }
  estimate_parasitics -placement
  set buffers {}
  foreach entry $fitted {
    lassign $entry inst buffer pin_x pin_y fits driver
    lassign [box_center [[$driver getInst] getBBox]] driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    foreach scene {ss ff} {
      set measured [expr {[clock_arrival [$inst getName]/clk $scene] - [clock_arrival [[$driver getInst] getName]/Y $scene]}]
      lassign [dict get $fits $scene] fixed per_dbu
      dict set fits $scene [list $fixed [expr {max(0.0, ($measured - $fixed) / max($distance, 1))}]]
    }
    lappend buffers [list $inst $buffer $pin_x $pin_y $fits]
  }
}

set channel [open [report_file 5_cts_sram_clock.rpt] w]
foreach entry $buffers {
  lassign $entry inst buffer
  puts $channel "[$inst getName] through [$buffer getName] from [[[$buffer findITerm A] getNet] getName]"
}
close $channel
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
step_done hang_srams
report_timing_summary 5_cts_pre_repair

# Repair against the built tree. Hold keeps a margin, because flat timing
# reads hold inside a partition a few picoseconds worse than its own run.
set growth_limit [expr {$target_utilization + $utilization_growth_limit}]
repair_timing -setup -setup_margin 5 -max_utilization $growth_limit
step_done repair_setup
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $growth_limit \
  -max_buffer_percent $hold_buffer_percent
step_done repair_hold
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
write_db $build_dir/5_cts.odb
step_done write

# Insertion delay and skew at SS and FF
set channel [open [report_file 5_cts_clock.rpt] w]
foreach scene {ss ff} {
  set flops [flop_arrivals $scene]
  puts $channel [format "%s flops: %d sinks, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
                   $scene [llength $flops] [tcl::mathfunc::min {*}$flops] [mean $flops] \
                   [tcl::mathfunc::max {*}$flops] [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]]
  foreach inst $macros {
    set time [clock_arrival [$inst getName]/clk $scene]
    puts $channel [format "%s SRAM %-36s insertion %.1f ps, %+.1f ps against the flops' mean" \
                     $scene [$inst getName] $time [expr {$time - [mean $flops]}]]
  }
}
close $channel
report_clock_skew -setup > [report_file 5_cts_skew.rpt]
report_clock_skew -hold >> [report_file 5_cts_skew.rpt]
report_timing_summary 5_cts
report_cells_by_module 5_cts
puts [exec cat [report_file 5_cts_clock.rpt]]
