# Views, checkpoints and reports shared by the top's OpenROAD stages
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/top_settings.tcl
source $flow_dir/scan.tcl

set build_dir $::env(BUILD_DIR)
set bank_views $::env(BANK_VIEWS)
set sdc_file $::env(SDC)
set bank_cell tse_bank
file mkdir $build_dir/reports

proc read_bank_timing {} {
  global bank_views
  read_liberty -corner ss $bank_views/tse_bank_ss.lib
  read_liberty -corner ff $bank_views/tse_bank_ff.lib
}

# Restart from the previous stage's checkpoint
proc open_checkpoint {name} {
  global build_dir sdc_file
  set_threads
  read_corners {SS FF}
  read_bank_timing
  read_db $build_dir/$name
  read_flow_sdc $sdc_file

  # The partitions' views set no slew limit on their pins, so the kit's own
  # default is set for every pin: left open, the far request wires reached
  # 850 ps at the partition pins
  set_max_transition 320 [current_design]
  set_wire_parasitics
  set_design_dont_use
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_clock_layer-$::max_routing_layer
}

proc bank_instances {} {
  global bank_cell
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $bank_cell} {
      lappend found $inst
    }
  }
  return [lsort -command compare_bank_numbers $found]
}

# The partition's number, whether the RTL names it u_bank3 or g_bank[3].u_bank
proc bank_number {inst} {
  if {![regexp {([0-9]+)} [$inst getName] -> number]} {
    error "no bank number in [$inst getName]"
  }
  return $number
}

proc compare_bank_numbers {a b} {
  return [expr {[bank_number $a] - [bank_number $b]}]
}

# The strip between the rows: {x0 y0 x1 y1} in microns
proc strip_box {} {
  set top 1e9
  set bottom -1e9
  foreach inst [bank_instances] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set bottom [expr {max($bottom, [to_microns [$box yMax]])}]
    } else {
      set top [expr {min($top, [to_microns [$box yMin]])}]
    }
  }
  set die [[ord::get_db_block] getDieArea]
  return [list [to_microns [$die xMin]] $bottom [to_microns [$die xMax]] $top]
}

# The top's chains run west to east, each through one horizontal band of
# the flops, so that they start by their scan_in pins on the west edge and
# end by their scan_out pins on the east edge. Cut into vertical strips,
# a chain could end 550 um from its scan_out pin, past the functional
# output budget.
proc stitch_top_chains {chain_count chain_limit} {
  set block [ord::get_db_block]
  set placed {}
  foreach inst [scan_flops] {
    lassign [inst_center $inst] x y
    lappend placed [list $inst $x $y]
  }
  set total [llength $placed]
  if {$total > $chain_count * $chain_limit} {
    error "$total scan flops do not fit $chain_count chains of $chain_limit"
  }
  set placed [lsort -integer -index 2 $placed]

  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set order [lsort -integer -index 1 [lrange $placed $first $last]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan ports of chain $chain are missing"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $previous
      }
    }

    # The port's own net only held a constant from the RTL
    $scan_out disconnect
    $scan_out connect $previous
    lappend lengths [llength $order]
  }
  utl::report "Scan stitch: $total flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}

# Centre of an instance pin in microns
proc pin_centre {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Instance counts: partitions, flops, clock gates, flow-inserted buffers and
# the rest of the logic. Repair names its buffers by kind, so they are told
# apart by name prefix.
proc report_cell_counts {stage} {
  set counts [dict create]
  foreach key {partitions taps flops clock_gates repeaters hold_cells clock_buffers logic} {
    dict set counts $key 0
  }
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set cell [$master getName]
    if {[$master isBlock]} {
      dict incr counts partitions
      continue
    }
    set area [expr {$area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    if {[string match TAPCELL* $cell]} {
      dict incr counts taps
    } elseif {[string match {*DFF*} $cell] || [string match {SDF*} $cell]} {
      dict incr counts flops
    } elseif {[string match ICG* $cell]} {
      dict incr counts clock_gates
    } elseif {[regexp {^hold[0-9]} $name]} {
      dict incr counts hold_cells
    } elseif {[regexp {^(clkbuf|clkload|clock_)} $name]} {
      dict incr counts clock_buffers
    } elseif {[regexp {^(place|wire|split|rebuffer|max_cap|max_length|load_slew|input|output|fanout|buffer|gate_clone)[0-9_]} $name]} {
      dict incr counts repeaters
    } else {
      dict incr counts logic
    }
  }
  set total 0
  dict for {key value} $counts {
    if {$key ni {partitions taps}} {
      incr total $value
    }
  }
  set channel [open [report_file ${stage}_cells.rpt] w]
  dict for {key value} $counts {
    puts $channel [format "%-14s %8d" $key $value]
  }
  puts $channel [format "%-14s %8d" cells $total]
  puts $channel [format "%-14s %8.1f um2" cell_area $area]
  puts $channel [format "%-14s %8.2f %%" utilization [core_utilization]]
  close $channel
  puts [exec cat [report_file ${stage}_cells.rpt]]
}

# Worst setup slack into and out of each partition at one corner: the
# request paths end at its req_ pins, the response paths start at its rsp_
# and credit_return pins
proc worst_slack_of {scene args} {
  sta::redirect_string_begin
  report_checks {*}$args -path_delay max -scenes $scene -format end
  set text [sta::redirect_string_end]
  if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    error "no constrained path for $args"
  }
  return $slack
}

proc report_bank_paths {stage scene} {
  set channel [open [report_file ${stage}_bank_paths_${scene}.rpt] w]
  puts $channel [format "%-8s %12s %12s" bank request_ps response_ps]
  foreach inst [bank_instances] {
    set name [$inst getName]
    set request [worst_slack_of $scene -to [get_pins $name/req_*]]
    set response [worst_slack_of $scene -through [get_pins "$name/rsp_* $name/credit_return*"]]
    puts $channel [format "%-8s %12.1f %12.1f" $name $request $response]
  }
  close $channel
  puts [exec cat [report_file ${stage}_bank_paths_${scene}.rpt]]
  set far [lindex [bank_instances] end]
  report_checks -to [get_pins [$far getName]/req_*] -path_delay max -scenes $scene -fields {slew cap fanout} -digits 1 \
    > [report_file ${stage}_far_request_${scene}.rpt]
}
