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

# Global placement
global_placement -density $place_density -pad_left 1 -pad_right 1
step_done global_placement

# Scan chains by location; the RTL's constant on scan_out then drives nothing
stitch_top_chains $scan_chain_count $scan_chain_limit
eliminate_dead_logic
step_done scan_stitch
report_cell_counts 4_place_global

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
