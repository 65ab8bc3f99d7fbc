# Clock tree: a trunk from the south-west clock pin up the west channel and
# along the strip, balanced branches to the eight partition clock pins, and a
# tap on each of the four column runs for the top's own registers
source [file join [file dirname [info script]] top_common.tcl]

open_checkpoint 4_place.odb
source $flow_dir/top_clock.tcl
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

# Tree pieces: SLVT on the trunk to keep the insertion
# within the limit, LVT in the delay chains like the partitions' own tree
set trunk_buffer BUFx16f_ASAP7_75t_SL
set delay_buffer BUFx4_ASAP7_75t_L
set trunk_repeater_distance 150.0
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

# Each column's last repeater drives its two partitions' pins. A buffer at
# each pin (run s6c) cost 26 ps at SS, and the partitions' flops are the
# latest sinks of both levels.
foreach inst [bank_instances] {
  set column [expr {[bank_number $inst] % 4}]
  [$inst findITerm clk] connect [lindex $column_nets $column]
}

# Column nearest to a point along the strip
proc nearest_column {x} {
  global columns
  set nearest 0
  for {set column 1} {$column < [llength $columns]} {incr column} {
    if {abs($x - [lindex $columns $column]) < abs($x - [lindex $columns $nearest])} {
      set nearest $column
    }
  }
  return $nearest
}

# A clock gate whose flops lie in several columns gets a copy for each
# further column, set among the flops that it takes over, so that no gated
# branch runs along the strip. The reorder window's entries spread their
# flops over up to 200 um, and those branches were the latest top sinks
# (run clk-1).
set gate_copies {}
foreach iterm $register_sinks {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set groups [dict create]
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    lassign [inst_center [$load getInst]] x y
    dict lappend groups [nearest_column [to_microns $x]] $load
  }
  if {[dict size $groups] < 2} continue
  lassign [inst_center $gate] x y
  set kept [nearest_column [to_microns $x]]
  if {![dict exists $groups $kept]} {
    set kept [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict map {column loads} $groups {llength $loads}]] 0]
  }
  dict for {column loads} $groups {
    if {$column == $kept} continue
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_column_$column]
    foreach pin {ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set gated_net [odb::dbNet_create $block [$gate getName]_column_${column}_clk]
    $gated_net setSigType CLOCK
    [$copy findITerm GCLK] connect $gated_net
    set xs {}
    set ys {}
    foreach load $loads {
      $load disconnect
      $load connect $gated_net
      lassign [inst_center [$load getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    $copy setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
    $copy setPlacementStatus PLACED
    lappend gate_copies [$copy findITerm CLK]
  }
}
utl::report "Clock gates: [llength $gate_copies] copies for flops in further columns"
lappend register_sinks {*}$gate_copies

# The top's registers and clock gates hang on four taps, one on each
# column's last repeater beside its two partitions' pins, and each takes the
# sinks nearest to it along the strip. With one tap at the centre (run s6c)
# the tree below it spanned 410 um, 12 to 13 buffers and about 300 ps at SS,
# and the window's gated branches crossed the congested centre.
set taps {}
set tap_nets {}
foreach column_net $column_nets column_x $columns {
  set tap [llength $taps]
  lappend tap_nets [add_clock_buffer clock_tap_$tap $trunk_buffer $column_x [expr {$branch_y - 4.0}] $column_net]
  lappend taps clock_tap_$tap
}
foreach iterm $register_sinks {
  lassign [inst_center [$iterm getInst]] x y
  $iterm connect [lindex $tap_nets [nearest_column [to_microns $x]]]
}
foreach tap_net $tap_nets {
  set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $tap_net]
}
detailed_placement
step_done trunk

# Double spacing on the trunk and the branches, and three times the width
# on M6 and M7, where the trunk runs. The width stays minimum on M4 and M5,
# where the stubs reach the partitions' clock pins, since the deck forbids
# even multiples of the minimum width (M4.W.3, M5.W.3; 8 markers on run
# top-s5c). It forbids them on M6 and M7 too (M6.W.3, M7.W.3): at twice the
# width, run release-1.0 had 10 markers on the trunk's short pieces. Three
# times the width is the nearest allowed.
create_ndr -name clock_trunk -spacing {*2} -width {M6 *3 M7 *3}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Trunk estimate on its own layers
set upper_trunk_nets {}
foreach net $trunk_nets {
  if {$net ni $column_nets} {
    lappend upper_trunk_nets [$net getName]
  }
}

# The global route holds the trunk on M6 and M7, but the placement's
# estimate puts every clock wire on M5, and read the partition pins of run
# clk-4 at 394 ps. The trunk's nets are estimated again on their own layers
# after every estimate, at single width: 331 ps in run trunk-3, against 286
# to 301 ps on the global route's estimate, which counts the wide trunk
# (trial trunk-6). The column nets stay on M5, since they end on the
# partitions' clock pins and the router gives them the signal layers. The
# timer sees a net estimated alone only once its delays are invalidated.
proc estimate_tree_parasitics {} {
  global upper_trunk_nets clock_trunk_layers clock_trunk_wide
  estimate_parasitics -placement
  if {!$clock_trunk_wide} {
    return
  }
  set_wire_rc -clock -layers $clock_trunk_layers
  foreach name $upper_trunk_nets {
    est::estimate_parasitic_net [get_nets $name]
  }
  set_wire_rc -clock -layer M5
  sta::delays_invalid
}

# The trees under the taps are built with the clock defined at the taps, so
# the builder leaves the trunk alone and still balances the gated branches
# against the free ones, level by level. Its own nets get no rule: on gated
# nets the router dropped them under congestion and restarted, and repair
# can trip on them.
create_clock -name clk -period 941 [get_pins [lmap tap $taps {string cat $tap /Y}]]
set tree_buffers [list BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL]
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
set ::clock_tree_built 1
read_flow_sdc $sdc_file
estimate_tree_parasitics
step_done clock_tree_synthesis

# Lengthen the way into an instance's clock input by some buffers, set in
# a row beside it, or beside a point in microns, and named after the
# instance or a name of their own
proc delay_input {inst_name pin count {name ""} {location ""}} {
  global delay_buffer
  set inst [[ord::get_db_block] findInst $inst_name]
  set input [$inst findITerm $pin]
  if {$name eq ""} {
    set name $inst_name
  }
  if {$location eq ""} {
    lassign [inst_center $inst] x y
    set location [list [to_microns $x] [to_microns $y]]
  }
  lassign $location x y
  for {set step 0} {$step < $count} {incr step} {
    set index 0
    while {[[ord::get_db_block] findInst ${name}_delay_$index] ne "NULL"} {
      incr index
    }
    set net [$input getNet]
    $input disconnect
    set delayed [add_clock_buffer ${name}_delay_$index $delay_buffer \
      [expr {$x - 1.0 - 0.5 * $index}] $y $net]
    $input connect $delayed
  }
}

# Flops and clock gates under a clock pin, through the tree's buffers, and
# under gates too unless only the free flops are asked for
proc sinks_below {iterm {through_gates 1}} {
  set flops {}
  set gates {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      set cell [[$inst getMaster] getName]
      if {[string match BUF* $cell]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $cell]} {
        lappend gates $inst
        if {$through_gates} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } elseif {[[$load getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      }
    }
  }
  return [list $flops $gates]
}

proc gated_flops {gate} {
  return [lindex [sinks_below [$gate findITerm GCLK]] 0]
}

# Clock arrival at every flop, by instance name, in one pass
proc flop_arrivals {scene} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $found clk $scene]} {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      dict set arrivals [$inst getName] [expr {[dict get $found clk $scene] * 1e12}]
    }
  }
  return $arrivals
}

proc mean_flop_arrival {flops arrivals} {
  return [mean [lmap inst $flops {dict get $arrivals [$inst getName]}]]
}

# The builder clocks the gates up to 130 ps ahead of the free registers, and
# their enable paths lose that time. Each gate's clock input is delayed until
# its flops meet the mean of the free registers under the same tap at SS.
set tap_free {}
set tap_gates {}
set free_flops {}
foreach tap $taps {
  lassign [sinks_below [[$block findInst $tap] findITerm Y] 0] free gates
  lappend tap_free $free
  lappend tap_gates $gates
  lappend free_flops {*}$free
  utl::report "Tap $tap: [llength $free] free flops, [llength $gates] clock gates"
}
set gate_buffer_delay 30.0
for {set round 0} {$round < 3} {incr round} {
  set arrivals [flop_arrivals ss]
  set added 0
  set targets {}
  foreach free $tap_free gates $tap_gates {
    if {![llength $free]} {
      set free $free_flops
    }
    set target [mean_flop_arrival $free $arrivals]
    lappend targets [format %.1f $target]
    foreach gate $gates {
      set flops [gated_flops $gate]
      if {![llength $flops]} continue
      set count [expr {int(floor(($target - [mean_flop_arrival $flops $arrivals]) / $gate_buffer_delay))}]
      if {$count > 0} {
        delay_input [$gate getName] CLK $count
        incr added $count
      }
    }
  }
  utl::report [format "Clock gate balance: free registers at %s ps at SS by tap, %d buffers of %.1f ps" \
    [join $targets ", "] $added $gate_buffer_delay]
  if {!$added} break
  detailed_placement
  estimate_tree_parasitics
  foreach inst [$block getInsts] {
    if {[string match *_delay_0 [$inst getName]]} {
      set name [$inst getName]
      set gate_buffer_delay [expr {max(8.0, [clock_arrival $name/Y ss] - [clock_arrival $name/A ss])}]
      break
    }
  }
}
step_done clock_gate_balance

# Each tap's registers are set to meet the partitions' flops at SS: a chain
# before the tap when they come early, or before every partition pin, just
# inside the strip, when the latest tap comes late. The chain buffer's delay
# is the one measured under the gates. The first guess of 18 ps in run s6c
# was half the real 38 ps, so the tap got too much, and the pins 31 ps for
# nothing in the next round.
set buffer_delay $gate_buffer_delay
set tap_flops [lmap tap $taps {lindex [sinks_below [[$block findInst $tap] findITerm Y]] 0}]
for {set round 0} {$round < 4} {incr round} {
  set arrivals [flop_arrivals ss]
  set target [expr {[mean [pin_arrivals ss]] + [lindex [dict get $bank_inside ss flops] 1]}]
  set offsets [lmap flops $tap_flops {expr {[mean_flop_arrival $flops $arrivals] - $target}}]
  set late [tcl::mathfunc::max {*}$offsets]
  utl::report [format "Clock balance: taps %s ps against the partitions' flops at SS, buffers of %.1f ps" \
    [join [lmap offset $offsets {format %+.1f $offset}] ", "] $buffer_delay]
  set added 0
  if {$late > 0.5 * $buffer_delay} {
    set count [expr {int(round($late / $buffer_delay))}]
    foreach inst [bank_instances] {
      lassign [pin_centre $inst clk] x y
      set y [expr {$y < $branch_y ? $y + 3.0 : $y - 3.0}]
      delay_input [$inst getName] clk $count clock_pin_[bank_number $inst] [list $x $y]
    }
    incr added $count
  } else {
    foreach tap $taps offset $offsets {
      set count [expr {int(round(-$offset / $buffer_delay))}]
      if {$count > 0} {
        delay_input $tap A $count
        incr added $count
      }
    }
  }
  if {!$added} break
  detailed_placement
  estimate_tree_parasitics
  foreach tap $taps {
    if {[$block findInst ${tap}_delay_0] ne "NULL"} {
      set buffer_delay [expr {[clock_arrival ${tap}_delay_0/Y ss] - [clock_arrival ${tap}_delay_0/A ss]}]
      break
    }
  }
}
step_done balance

# Trim at the partitions' clock pins. In the routed flat timing of run
# release-1.0 the top's latest flops came 21.7 ps after the partitions'
# latest (552.5 against 530.8 ps at SS), and the partitions' SRAMs were the
# earliest sinks (448.6 ps): a skew of 103.9 ps over both levels, where
# the partition's own spread is 82.2 ps. One small buffer before each
# partition pin moves all of a partition's sinks later together, which
# takes that much off the skew as long as the top's flops stay the latest,
# and never makes it worse than the partition's own spread. It also gives
# the partitions' inputs that much more setup (u_bank4's were -35.6 ps at
# SS flat) and their outputs that much more hold (+0.2 ps at FF flat),
# for as much less hold on the inputs (27.3 ps at FF flat at the least).
set trim_buffer BUFx2_ASAP7_75t_SL
set saved_delay_buffer $delay_buffer
set delay_buffer $trim_buffer
foreach inst [bank_instances] {
  lassign [pin_centre $inst clk] x y
  set y [expr {$y < $branch_y ? $y + 2.0 : $y - 2.0}]
  delay_input [$inst getName] clk 1 clock_pin_trim_[bank_number $inst] [list $x $y]
}
set delay_buffer $saved_delay_buffer
detailed_placement
estimate_tree_parasitics
set trims [lmap inst [bank_instances] {
  set name clock_pin_trim_[bank_number $inst]_delay_0
  expr {[clock_arrival $name/Y ss] - [clock_arrival $name/A ss]}
}]
utl::report [format "Clock pin trim: %s, %.1f to %.1f ps at SS" $trim_buffer \
  [tcl::mathfunc::min {*}$trims] [tcl::mathfunc::max {*}$trims]]
step_done pin_trim

report_clock_levels [report_file 5_cts_clock.rpt]
report_clock_skew -setup > [report_file 5_cts_skew.rpt]
report_clock_skew -hold >> [report_file 5_cts_skew.rpt]
report_timing_summary 5_cts_tree

# Hold at SS and FF. Setup is repaired on the routed estimate, since the
# estimate here puts the trunk at single width and the trees under the taps
# on M5. The hold margin leaves room for flat timing, which reads hold
# inside a partition a few ps worse.
repair_timing -hold -hold_margin 8 -allow_setup_violations
step_done repair_hold
detailed_placement
check_placement -verbose
estimate_tree_parasitics
write_db $build_dir/5_cts.odb

report_cell_counts 5_cts
report_timing_summary 5_cts
report_bank_paths 5_cts ss
