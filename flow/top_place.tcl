# Top placement: global placement, scan stitch, crossbar repeaters, timing
# repair, detailed placement
source [file join [file dirname [info script]] top_common.tcl]

open_checkpoint 3_pdn.odb

# Until the tree is built, the partitions' clock pins are set early by their
# own insertion delay, which the tree will add ahead of the top's clusters.
# Their views count that delay into every arc, so ideal clocks would
# otherwise favour the request paths by that much.
set bank_latency $::env(BANK_CLOCK_LATENCY_PS)
foreach inst [bank_instances] {
  set_clock_latency -$bank_latency [get_pins [$inst getName]/clk]
}

# The output slice stays by the east edge. Left to the placer it sat 175 um
# from m_axis_tready, whose input budget leaves 410 ps to reach the slice's
# count and data enables, and the wire alone took 180 ps.
set block [ord::get_db_block]
set output_slice_width 20.0
lassign [strip_box] strip_left strip_bottom strip_right strip_top
set region [odb::dbRegion_create $block output_slice]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [to_dbu [expr {$strip_right - $core_margin - $output_slice_width}]] \
  [to_dbu [expr {$strip_bottom + 2.0}]] [to_dbu [expr {$strip_right - $core_margin}]] [to_dbu [expr {$strip_top - 2.0}]]
set group [odb::dbGroup_create $region output_slice]
foreach inst [$block getInsts] {
  if {[string match u_axis_out.* [$inst getName]]} {
    $group addInst $inst
  }
}

# The input slice stays by the west edge, at the s_axis ports. Left to the
# placer, its control and command class flops sat beside their loads (the
# valid flop beside the configuration unit 170 um east, one class flop by
# the sequencer 380 um east), so that beat_ready ran from them to the
# configuration unit, back to the slice's load enables at the west edge
# and out again to those flops' own enables (-105.5 ps at placement).
set input_slice_width 20.0
set region [odb::dbRegion_create $block input_slice]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [to_dbu [expr {$strip_left + $core_margin}]] [to_dbu [expr {$strip_bottom + 2.0}]] \
  [to_dbu [expr {$strip_left + $core_margin + $input_slice_width}]] [to_dbu [expr {$strip_top - 2.0}]]
set group [odb::dbGroup_create $region input_slice]
set slice_flops {}
foreach inst [$block getInsts] {
  if {[string match u_axis_in.* [$inst getName]]} {
    $group addInst $inst
    lappend slice_flops $inst
  }
}

# The gates on a path from a slice flop to a slice flop join them: the
# load enables, the data muxes and the last gates of beat_ready, where the
# slice's valid, user and command class flops meet the configuration
# unit's, the sequencer's and the tokenizer's terms. Placed beside those
# units, they made beat_ready a round trip from the west edge and back
# (-65 ps at SS after the tree from the class flops alone). Only terms of
# remote registers then cross the strip, once.
proc stops_trace {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(DFF|SDF|ICG|DLL|DHL|ASYNC)} [$master getName]]
}
proc slice_cone {flops direction} {
  set seen [dict create]
  set front {}
  foreach flop $flops {
    foreach iterm [$flop getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      if {($direction eq "forward") == [$iterm isOutputSignal]} {
        lappend front $net
      }
    }
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]] || [stops_trace $inst]} {
          continue
        }
        dict set seen [$inst getName] $inst
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] ni {SIGNAL}} {
            continue
          }
          if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend next $other_net
          }
        }
      }
    }
    set front $next
  }
  return $seen
}
set slice_fanout [slice_cone $slice_flops forward]
set slice_fanin [slice_cone $slice_flops backward]
set slice_gates 0
dict for {name inst} $slice_fanout {
  if {[dict exists $slice_fanin $name]} {
    $group addInst $inst
    incr slice_gates
  }
}
utl::report "Input slice region: [llength $slice_flops] flops and $slice_gates gates between them"

# No cell between the partitions outside the strip: the rows there are cut
# away with their taps. Repair had put crossbar repeaters up to 90 um down
# these channels, and their wires then ran along the channels and the port
# edges, where only M7 crosses a partition. Placement blockages would do
# the same, but the global placer counts their whole area into the output
# slice's region and diverges.
set columns {}
foreach inst [bank_instances] {
  if {[bank_number $inst] < 4} {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
  }
}
set columns [lsort -integer -index 0 $columns]
set channels {}
for {set column 0} {$column < [llength $columns] - 1} {incr column} {
  lappend channels [list [lindex $columns $column 1] [lindex $columns [expr {$column + 1}] 0]]
}
cut_channel_rows $channels [to_dbu $strip_bottom] [to_dbu $strip_top]
keep_channels_for_m7

# Result stores. Each bank's entries are held in a band beside its
# response pins, one column per posting bit, with the bit's response flop
# at the end nearest the partition, so that a response bit's 16 loads lie
# within a few microns of its pin. Global placement then pulls each
# store's read logic to it.
set core [$block getCoreArea]
set core_left [to_microns [$core xMin]]
set core_bottom [to_microns [$core yMin]]
proc on_site {x y} {
  global core_left core_bottom
  set x [expr {$core_left + round(($x - $core_left) / 0.054) * 0.054}]
  set y [expr {$core_bottom + round(($y - $core_bottom) / 0.27) * 0.27}]
  return [list [to_dbu $x] [to_dbu $y]]
}

# Synthesis names the entry flops after the store's flattened array, so an
# entry flop's entry and bit are read from its clock and D nets.
proc pin_net {inst pin} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin && [$iterm getNet] ne "NULL"} {
      return [string map {\\ {}} [[$iterm getNet] getName]]
    }
  }
  return ""
}
set store_cells [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_reorder\.g_store\[([0-9]+)\]\.u_store\.entry_postings\[} $name -> bank]} {
    if {![regexp {g_entry\[([0-9]+)\]\.entry_clk$} [pin_net $inst CLK] -> entry]
        || ![regexp {response_postings\[([0-9]+)\]$} [pin_net $inst D] -> bit]} {
      error "result store entry flop $name: clock [pin_net $inst CLK], data [pin_net $inst D]"
    }
    dict lappend store_cells $bank [list $inst $entry $bit]
  } elseif {[regexp {^u_reorder\.g_store\[([0-9]+)\]\.u_store\.response_postings\[([0-9]+)\]} $name -> bank bit]} {
    dict lappend store_cells $bank [list $inst response $bit]
  }
}

set store_bits 36
set store_entries 16
set held {}
foreach inst [bank_instances] {
  set bank [bank_number $inst]
  if {![dict exists $store_cells $bank] || [llength [dict get $store_cells $bank]] != ($store_entries + 1) * $store_bits} {
    error "result store $bank: found [expr {[dict exists $store_cells $bank] ? [llength [dict get $store_cells $bank]] : 0}] entry and response flops, not [expr {($store_entries + 1) * $store_bits}]"
  }
  set first_x [lindex [pin_centre $inst rsp_postings\[0\]] 0]
  set last_x [lindex [pin_centre $inst rsp_postings\[[expr {$store_bits - 1}]\]] 0]
  set left [expr {($first_x + $last_x - $store_width) / 2.0}]
  set column_width [expr {$store_width / $store_bits}]
  set row_pitch [expr {$store_depth / ($store_entries / 2 + 1)}]
  if {$bank < 4} {
    set edge [expr {$strip_top - $bank_halo - 0.27}]
    set direction -1.0
  } else {
    set edge [expr {$strip_bottom + $bank_halo}]
    set direction 1.0
  }
  foreach cell [dict get $store_cells $bank] {
    lassign $cell flop entry bit
    set width [to_microns [[$flop getMaster] getWidth]]
    set x [expr {$left + ($bit + 0.5) * $column_width - $width / 2.0}]
    if {$entry eq "response"} {
      set y $edge
    } else {
      set x [expr {$x + ($entry % 2 - 0.5) * $width}]
      set y [expr {$edge + $direction * (1 + $entry / 2) * $row_pitch}]
    }
    $flop setLocation {*}[on_site $x $y]
    $flop setPlacementStatus FIRM
    lappend held $flop
  }
}
utl::report "Result stores: [llength $held] flops held beside their banks' response pins"

# Global placement. With the stores held, the placer's default step
# diverged at 15% overflow and fell back to an earlier snapshot (-224 ps
# after the stage); the smaller step bound converges.
global_placement -density $place_density -pad_left 1 -pad_right 1 -max_phi_coef 1.03
foreach inst $held {
  $inst setPlacementStatus PLACED
}
step_done global_placement

# Scan chains by location; the RTL's constant on scan_out then drives nothing
stitch_top_chains $scan_chain_count $scan_chain_limit
eliminate_dead_logic
step_done scan_stitch
report_cell_counts 4_place_global

# The strip's reset register drives every unit's synchronous resets and
# the partitions' reset pins, over the strip's whole length. Synthesis
# buffered it as if without locations: one branch from the register at
# x 260 um served loads at 13 and at 548 um, and the worst load was
# reached through 20 buffers that ran the strip's length four times
# (-137 ps at SS on the routed database of run s15).
rebuild_register_fanout {reset_n$_DFF_P_} $reset_fanout_buffer_cell $reset_fanout_inverter_cell \
  $reset_fanout_bin_width

# The port enables sample rst_n directly, and the placer set the output's
# 250 um east of the reset pin, which left the pin's 470 ps budget short by
# 148 ps after the tree. Both go with the logic that feeds their D pins
# alone to the strip's edge at the top of the reset pin's channel, from
# where each has a full cycle to its port. In the margin rows by the pin
# itself, the way back up the channel left m_axis_tvalid 100 ps short.
set reset_box [[$block findBTerm rst_n] getBBox]
set reset_x [to_microns [expr {([$reset_box xMin] + [$reset_box xMax]) / 2}]]
set moved [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(output|accept)_enable\$} [$inst getName]]} {
    dict set moved [$inst getName] $inst
  }
}
if {[dict size $moved] != 2} {
  error "found [dict size $moved] port enable flops, not 2"
}
for {set level 0} {$level < 4} {incr level} {
  dict for {name inst} $moved {
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      foreach driver [[$input getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isBlock] || [$master isSequential] || [dict exists $moved [$source getName]]} continue
        set private 1
        foreach load [[$driver getNet] getITerms] {
          if {[$load isInputSignal] && ![dict exists $moved [[$load getInst] getName]]} {
            set private 0
          }
        }
        if {$private && [llength [[$driver getNet] getBTerms]] == 0} {
          dict set moved [$source getName] $source
        }
      }
    }
  }
}
set step 0
dict for {name inst} $moved {
  $inst setLocation [to_dbu [expr {$reset_x - 4.0 + 1.0 * $step}]] [to_dbu [expr {$strip_bottom + 2.0}]]
  incr step
}
utl::report "Port enables: [dict size $moved] cells moved to the reset pin"

# Every port gets its own buffer beside the pin
buffer_ports
buffer_scan_channels $crossbar_buffer_strong_cell $scan_chain_count \
  $strip_bottom $strip_top 3.0

# Crossbar columns. Every request bit reaches the same pin of all eight
# partitions, and the router's trees ran its trunks along the port edges,
# where all 600 of them met the partitions' own pins: the global route
# overflowed there and in the centre. Each column of two partitions now
# gets one buffer for the bit, straight between its two pins, and the
# bits' buffers are spread over the strip's height, so that the trunks
# spread too. Partition outputs that travel far get the same.
split_bank_columns $crossbar_buffer_cell [expr {$strip_bottom + $crossbar_edge_clearance}] \
  [expr {$strip_top - $crossbar_edge_clearance}] $crossbar_far_output

# Repeaters: every request bit fans out to eight partitions across the die
repair_tie_fanout -separation 2 [get_lib_pins */$tie_low_cell/L]
repair_tie_fanout -separation 2 [get_lib_pins */$tie_high_cell/H]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
step_done repair_design
report_cell_counts 4_place_repair_design

# Setup repair at SS before legalising
repair_timing -setup -setup_margin 10 -repair_tns 100
step_done repair_timing
detailed_placement
optimize_mirroring
check_placement -verbose
step_done detailed_placement

estimate_parasitics -placement
write_db $build_dir/4_place.odb

# Reports
report_cell_counts 4_place
report_cells_by_module 4_place
report_timing_summary 4_place
report_bank_paths 4_place ss
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 4_place_electrical.rpt]
set lengths [lmap chain [scan_trace_chains $scan_chain_count] {llength $chain}]
puts "scan chains $scan_chain_count of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
