# Trial clock tree: a trunk from the south-west clock pin up the west channel
# and along the strip, balanced branches to the eight partition clock pins
# and to one register cluster a column, then trees under the cluster taps
source [file join [file dirname [info script]] top_common.tcl]

open_checkpoint 4_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Every sink leaves the clock net: the partitions' pins and the top's
# registers and clock gates
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set bank_sinks {}
set register_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] isBlock]} {
    lappend bank_sinks $iterm
  } else {
    lappend register_sinks $iterm
  }
}
foreach iterm [concat $bank_sinks $register_sinks] {
  $iterm disconnect
}

# Trunk geometry from the placed partitions
lassign [strip_box] strip_left strip_bottom strip_right strip_top
set branch_y [expr {($strip_bottom + $strip_top) / 2}]
set trunk_y [expr {$branch_y + 10.0}]
set trunk_x [expr {$edge_channel / 2}]
set columns {}
foreach inst [bank_instances] {
  if {[bank_number $inst] < 4} {
    lappend columns [lindex [pin_centre $inst clk] 0]
  }
}
lassign $columns column0 column1 column2 column3
set centre [expr {($column1 + $column2) / 2}]
set west_half [expr {($column0 + $column1) / 2}]
set east_half [expr {($column2 + $column3) / 2}]
set port_box [$clock_port getBBox]
set port_x [to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

# Tree pieces
set trunk_nets {}
proc add_clock_buffer {name cell x y input} {
  global block db trunk_nets
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  lappend trunk_nets $net
  return $net
}

# Repeaters for a run of some length
proc run_steps {length} {
  return [expr {max(1, int(ceil($length / $::trunk_repeater_distance - 0.05)))}]
}

# A straight run with repeaters at even steps, the last one at its end
proc add_clock_run {name input x0 y0 x1 y1 {steps 0}} {
  global trunk_buffer
  if {!$steps} {
    set steps [run_steps [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  }
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
    set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
    set net [add_clock_buffer ${name}_$step $trunk_buffer $x $y $net]
  }
  return $net
}

# Trunk: north in the west channel, east to the centre of the strip
set root [add_clock_buffer clock_root $trunk_buffer $port_x 2.0 $clock_net]
set corner [add_clock_run clock_trunk_north $root $trunk_x 2.0 $trunk_x $trunk_y]
set centre_net [add_clock_run clock_trunk_east $corner $trunk_x $trunk_y $centre $trunk_y]

# Balanced branches: centre to half, half to column, with the same
# repeaters on both sides
set half_steps [run_steps [expr {max($centre - $west_half, $east_half - $centre) + $trunk_y - $branch_y}]]
set column_steps [run_steps [expr {max($column1 - $west_half, $east_half - $column2)}]]
set column_nets {}
foreach {side half near far} [list west $west_half $column1 $column0 east $east_half $column2 $column3] {
  set half_net [add_clock_run clock_${side}_half $centre_net $centre $trunk_y $half $branch_y $half_steps]
  lappend column_nets [add_clock_run clock_${side}_near $half_net $half $branch_y $near $branch_y $column_steps]
  lappend column_nets [add_clock_run clock_${side}_far $half_net $half $branch_y $far $branch_y $column_steps]
}
set column_nets [list [lindex $column_nets 1] [lindex $column_nets 0] [lindex $column_nets 2] [lindex $column_nets 3]]

# Each column drives its two partitions' pins through a buffer at the pin
foreach inst [bank_instances] {
  set column [expr {[bank_number $inst] % 4}]
  lassign [pin_centre $inst clk] x y
  set y [expr {$y < $branch_y ? $y + 3.0 : $y - 3.0}]
  set net [add_clock_buffer clock_pin_[bank_number $inst] $pin_buffer $x $y [lindex $column_nets $column]]
  [$inst findITerm clk] connect $net
}

# Each column also feeds two delay chains, one to the tap of the flops
# nearest to it and one to the tap of the clock gates nearest to it. The
# chains stand for the partitions' own insertion delay, so that the top's
# registers are clocked with the partitions' registers. Gated flops sit a
# gate and a tree further down, so their chain is balanced on its own.
set taps {}
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $columns $column]
  foreach kind {flops gates} offset {-4.0 -6.0} {
    set name clock_delay_${column}_$kind
    set net [add_clock_buffer ${name}_0 $delay_buffer [expr {$x + 2.0}] [expr {$branch_y + $offset}] [lindex $column_nets $column]]
    dict set taps $column $kind $net
  }
}
foreach iterm $register_sinks {
  set box [[$iterm getInst] getBBox]
  set x [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $columns $column]) < abs($x - [lindex $columns $nearest])} {
      set nearest $column
    }
  }
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "flops"}]
  $iterm connect [dict get $taps $nearest $kind]
}
set tap_nets {}
dict for {column kinds} $taps {
  dict for {kind net} $kinds {
    if {[llength [$net getITerms]] > 1} {
      lappend tap_nets $net
    } else {
      odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
      set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $net]
      odb::dbNet_destroy $net
      dict unset taps $column $kind
    }
  }
}
detailed_placement
step_done trunk

# Double width and spacing on the trunk and the branches
create_ndr -name clock_trunk -spacing {*2} -width {*2}
foreach net $trunk_nets {
  if {$net ni $tap_nets} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Trees under the taps and under the clock gates that hang on them
set tree_nets [lmap net $tap_nets {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets
set ::clock_tree_built 1
read_flow_sdc $sdc_file
set_wire_rc -clock -layer M6
estimate_parasitics -placement
step_done clock_tree_synthesis
if {[info exists ::env(CTS_DEBUG)]} { write_db $build_dir/cts_debug.odb }

# Clock arrival of a pin at one corner in ps, midway between early and late
proc clock_arrival {pin scene} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $found clk $scene]} {
    return ""
  }
  return [expr {[dict get $found clk $scene] * 1e12}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Arrivals at the top's flops
proc register_arrivals {scene} {
  set times {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[$pin instance] cell] name] eq $::bank_cell} continue
    set time [clock_arrival [get_full_name $pin] $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

# Insertion delay at the partition pins and at the top's registers, and
# what the partitions add inside
set bank_latency $::env(BANK_CLOCK_LATENCY_PS)
set bank_latency_fast $::env(BANK_CLOCK_LATENCY_FF_PS)

proc pin_arrivals {scene} {
  return [lmap inst [bank_instances] {clock_arrival [$inst getName]/clk $scene}]
}

# Flop clock pins below a net, through the tree's buffers and the gates
proc flops_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^(BUF|ICG)} $cell]} {
        set output [$inst findITerm [expr {[string match ICG* $cell] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[regexp {^(SDF|DFF)} $cell]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# Lengthen a chain at its column end by a number of buffers
proc lengthen_chain {column kind count} {
  global columns column_nets branch_y delay_buffer
  set column_net [lindex $column_nets $column]
  foreach iterm [$column_net getITerms] {
    if {[string match clock_delay_${column}_${kind}_* [[$iterm getInst] getName]]} {
      set first $iterm
    }
  }
  set index [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] clock_delay_${column}_${kind}_*]]
  for {set step 0} {$step < $count} {incr step} {
    $first disconnect
    set x [expr {[lindex $columns $column] + 2.0 + 0.5 * $index}]
    set net [add_clock_buffer clock_delay_${column}_${kind}_$index $::delay_buffer $x [expr {$branch_y - 8.0}] $column_net]
    $first connect $net
    set first [[[ord::get_db_block] findInst clock_delay_${column}_${kind}_$index] findITerm A]
    incr index
  }
}

# Each tap's chain is lengthened until its flops sit no earlier than the
# partitions' registers at SS, within half a buffer
set buffer_delay [expr {[clock_arrival clock_delay_0_flops_0/Y ss] - [clock_arrival clock_delay_0_flops_0/A ss]}]
for {set round 0} {$round < 3} {incr round} {
  set target [expr {[mean [pin_arrivals ss]] + $bank_latency}]
  set additions {}
  dict for {column kinds} $taps {
    dict for {kind net} $kinds {
      set short [expr {$target - [mean [lmap pin [flops_below $net] {clock_arrival $pin ss}]]}]
      set count [expr {int(round($short / $buffer_delay))}]
      utl::report [format "Cluster balance: column %d %s %.1f ps short at SS, %d buffers of %.1f ps added" \
        $column $kind $short [expr {max(0, $count)}] $buffer_delay]
      if {$count > 0} {
        lappend additions $column $kind $count
      }
    }
  }
  if {![llength $additions]} break
  foreach {column kind count} $additions {
    lengthen_chain $column $kind $count
  }
  detailed_placement
  estimate_parasitics -placement
}
step_done balance

set channel [open [report_file 5_cts_clock.rpt] w]
foreach scene {ss ff} inside [list $bank_latency $bank_latency_fast] {
  set pins [pin_arrivals $scene]
  foreach inst [bank_instances] time $pins {
    puts $channel [format "%s partition pin %-16s insertion %6.1f ps" $scene [$inst getName] $time]
  }
  set registers [register_arrivals $scene]
  set pin_mean [mean $pins]
  set register_mean [mean $registers]
  puts $channel [format "%s partition pins: min %.1f mean %.1f max %.1f ps, skew %.1f ps" $scene \
    [tcl::mathfunc::min {*}$pins] $pin_mean [tcl::mathfunc::max {*}$pins] \
    [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
  puts $channel [format "%s top registers: %d, min %.1f mean %.1f max %.1f ps, skew %.1f ps" $scene \
    [llength $registers] [tcl::mathfunc::min {*}$registers] $register_mean [tcl::mathfunc::max {*}$registers] \
    [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
  puts $channel [format "%s partition registers at pin + %.1f ps: mean %.1f ps, top registers %+.1f ps against them" \
    $scene $inside [expr {$pin_mean + $inside}] [expr {$register_mean - $pin_mean - $inside}]]
}
close $channel
puts [exec cat [report_file 5_cts_clock.rpt]]
report_clock_skew -setup > [report_file 5_cts_skew.rpt]
report_clock_skew -hold >> [report_file 5_cts_skew.rpt]

# Hold repair at SS and FF, with setup kept
repair_timing -hold -hold_margin 10 -setup_margin 0
step_done repair_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $build_dir/5_cts.odb

report_cell_counts 5_cts
report_timing_summary 5_cts
report_bank_paths 5_cts ss
