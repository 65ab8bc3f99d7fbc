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

# Restart from the previous stage's checkpoint. The stages before placement
# need no timing of the partition, so they can run while it is routed.
proc open_checkpoint {name {bank_timing 1}} {
  global build_dir sdc_file
  set_threads
  read_corners {SS FF}
  if {$bank_timing} {
    read_bank_timing
  }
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
  end_bank_chains $chain_count
}

# Each partition chain ends on a top scan flop, so that its scan_out port
# has a whole cycle less the port's budget from a register. Straight from
# the partition pin, the chain end crossed the strip and the channel
# within the port's 470 ps and missed it by 127 ps at SS (run top-s8). The
# flop stands in the strip at the mouth of the port's channel, 1 um inside
# the channel's buffer. Beside the port at the die edge (run c5-edge) the
# tree builder cloned the taps onto the column nets out to the die edges,
# and the partitions' clock pins came 52 to 92 ps later. The flop's D and
# SI share the chain's net, so it takes the chain's bit in either mode, and
# each partition chain grows by one flop.
proc end_bank_chains {first_port} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_flop_cell]
  set enable_net [[$block findBTerm scan_en] getNet]
  set clock_net [[$block findBTerm clk] getNet]
  set die [$block getDieArea]
  lassign [strip_box] strip_left strip_bottom strip_right strip_top
  set half_width [expr {[$master getWidth] / 2}]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> port] || $port < $first_port} {
      continue
    }
    set net [$bterm getNet]
    set bank_iterm NULL
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      set bank_iterm [lindex [$net getITerms] 0]
    }
    if {$bank_iterm eq "NULL" || ![[[$bank_iterm getInst] getMaster] isBlock]} {
      error "scan port [$bterm getName] is not driven by a partition pin alone"
    }
    set flop [odb::dbInst_create $block $master scan_end_$port]
    set chain_net [odb::dbNet_create $block scan_end_${port}_in]
    $bank_iterm disconnect
    $bank_iterm connect $chain_net
    [$flop findITerm SI] connect $chain_net
    [$flop findITerm D] connect $chain_net
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm QN] connect $net

    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - $half_width}]
    if {[$box yMin] < [$die yMax] / 2} {
      set y [to_dbu [expr {$strip_bottom + 4.0}]]
    } else {
      set y [to_dbu [expr {$strip_top - 4.0}]]
    }
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    incr count
  }
  utl::report "Scan chain ends: $count partition chains end on a top flop in the strip"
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

# Crossbar columns. Each net that feeds the same input of several
# partitions gets one buffer for each column of two partitions (north and
# south have their pins at the same x), placed straight between the two
# pins at a height of its own in [y_low, y_high]. Each partition output
# whose loads lie more than far_output um to the side gets a buffer above
# its pin in the same way. The heights follow the golden ratio over the
# bits in pin order, so that neighbouring bits' trunks lie far apart.
proc split_bank_columns {cell y_low y_high far_output} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "no cell $cell"
  }
  set half_width [expr {[to_microns [$master getWidth]] / 2}]
  set fans {}
  set outputs {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    # Tie nets are left to repair_tie_fanout, which gives each pin a tie
    # cell of its own. Buffered by column, one buffer drove some 300
    # constant partition pins, at a slew of 984 ps (run top-s5c)
    set tie_driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match {TIE*} [[[$iterm getInst] getMaster] getName]]} {
        set tie_driven 1
      }
    }
    if {$tie_driven} {
      continue
    }
    set columns [dict create]
    set inputs 0
    set driver NULL
    set others {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        if {[[$iterm getMTerm] getName] eq "clk"} {
          set inputs -1000
          break
        }
        if {[$iterm isInputSignal]} {
          dict lappend columns [expr {[bank_number $inst] % 4}] $iterm
          incr inputs
        } elseif {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      } else {
        lappend others $iterm
      }
    }
    if {$inputs >= 2} {
      lappend fans [list $net $columns]
    } elseif {$inputs == 0 && $driver ne "NULL" && [llength $others] && [llength [$net getBTerms]] == 0} {
      lassign [pin_centre [$driver getInst] [[$driver getMTerm] getName]] pin_x pin_y
      set far 0.0
      foreach iterm $others {
        lassign [inst_center [$iterm getInst]] x y
        set far [expr {max($far, abs([to_microns $x] - $pin_x))}]
      }
      if {$far > $far_output} {
        lappend outputs [list $net $driver $pin_x]
      }
    }
  }

  # One list of columns to buffer, in pin order: {x net load_iterms}
  set jobs {}
  foreach fan $fans {
    lassign $fan net columns
    dict for {column iterms} $columns {
      set xs [lmap iterm $iterms {lindex [pin_centre [$iterm getInst] [[$iterm getMTerm] getName]] 0}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      lappend jobs [list $x $net $iterms input]
    }
  }
  foreach output $outputs {
    lassign $output net driver x
    lappend jobs [list $x $net [list $driver] output]
  }
  set jobs [lsort -real -index 0 $jobs]

  set golden 0.6180339887
  set index 0
  set span [expr {$y_high - $y_low}]
  foreach job $jobs {
    lassign $job x net iterms kind
    set y [expr {$y_low + fmod($index * $golden, 1.0) * $span}]
    set buffer [odb::dbInst_create $block $master buffer_column_$index]
    set new_net [odb::dbNet_create $block buffer_column_net_$index]
    if {$kind eq "input"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $new_net
      }
    } else {
      # The partition drives the new net, which feeds the buffer, and the
      # buffer takes over the old net with its loads
      set driver [lindex $iterms 0]
      $driver disconnect
      $driver connect $new_net
      [$buffer findITerm A] connect $new_net
      [$buffer findITerm Y] connect $net
    }
    $buffer setLocation [to_dbu [expr {$x - $half_width}]] [to_dbu $y]
    $buffer setPlacementStatus PLACED
    incr index
  }
  utl::report "Crossbar columns: [llength $fans] nets into several partitions, [llength $outputs] far partition outputs, $index buffers"
}

# Cuts every row outside the strip (below y_low or above y_high, in dbu)
# where it crosses one of the channels {x_left x_right} (dbu), and removes
# the taps that stood there
proc cut_channel_rows {channels y_low y_high} {
  set block [ord::get_db_block]
  set removed_taps 0
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] >= $y_low && [$box yMax] <= $y_high} {
      continue
    }
    foreach channel $channels {
      lassign $channel left right
      if {[$box xMax] > $left && [$box xMin] < $right} {
        odb::dbInst_destroy $inst
        incr removed_taps
        break
      }
    }
  }
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y_low && [$box yMax] <= $y_high} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach channel $channels {
      lassign $channel left right
      set kept {}
      foreach piece $pieces {
        lassign $piece from to
        if {$to <= $left || $from >= $right} {
          lappend kept $piece
          continue
        }
        if {$from < $left} {
          lappend kept [list $from $left]
        }
        if {$to > $right} {
          lappend kept [list $right $to]
        }
      }
      set pieces $kept
    }
    if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
      continue
    }
    set name [$row getName]
    set origin_x [$box xMin]
    set origin_y [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    set part 0
    foreach piece $pieces {
      lassign $piece from to
      # Whole sites from the row's own origin
      set first [expr {int(ceil(double($from - $origin_x) / $site_width))}]
      set last [expr {int(floor(double($to - $origin_x) / $site_width))}]
      set count [expr {$last - $first}]
      if {$count > 0} {
        odb::dbRow_create $block ${name}_$part $site [expr {$origin_x + $first * $site_width}] $origin_y \
          $orient $direction $count $site_width
        incr part
      }
    }
    incr cut
  }
  utl::report "Channel rows: $cut rows cut, $removed_taps taps removed"
}

# Only the scan stretches run in the channels between the partitions, and
# the router put them on M3, where 170 um gave up to 489 ps of slew at
# sign-off (run top-s9f), or on the free 1.08 um at the partitions' sides.
# Routing blockages on M2 to M6 over the channels and those margins leave
# them M7, with about a third of M3's resistance a micron. The partitions
# have no pin on these sides, and the blockages stay in the database for
# every later routing stage.
proc keep_channels_for_m7 {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set columns {}
  foreach inst [bank_instances] {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  set columns [lsort -integer -index 0 $columns]
  set margin [to_dbu 1.5]
  set count 0
  foreach west $columns {
    lassign $west -> west_right west_bottom west_top
    foreach east $columns {
      lassign $east east_left -> east_bottom
      set gap [expr {$east_left - $west_right}]
      if {$gap <= 0 || $gap > [to_dbu 20] || $west_bottom != $east_bottom} {
        continue
      }
      foreach layer {M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$west_right - $margin}] $west_bottom \
          [expr {$east_left + $margin}] $west_top
      }
      incr count
    }
  }
  utl::report "Channels: $count kept for M7"
}

# The partitions' scan ports stand in the channels beside the partitions,
# and no wire can cross a partition. Each port's net between its port
# buffer and the partition pin, or an output's chain end flop, gets a
# buffer in the strip at the top of the channel, and the channel's stretch
# of the net is kept from repair, which had put its repeaters under the
# partitions, straight between the port and the pin. The channel stretch stays marked do-not-touch in the
# database for every later stage.
proc buffer_scan_channels {cell first_port strip_bottom strip_top clearance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set half_width [expr {[to_microns [$master getWidth]] / 2}]
  set count 0
  set edge_count 0
  set kept {}
  set first_column_left {}
  set last_column_right {}
  foreach inst [bank_instances] {
    set bank_box [$inst getBBox]
    lappend first_column_left [to_microns [$bank_box xMin]]
    lappend last_column_right [to_microns [$bank_box xMax]]
  }
  set first_column_left [tcl::mathfunc::min {*}$first_column_left]
  set last_column_right [tcl::mathfunc::max {*}$last_column_right]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> kind port]} {
      continue
    }
    if {$port < $first_port} {
      continue
    }
    # The port buffer's other net reaches the partition pin
    set port_net [$bterm getNet]
    set port_buffer NULL
    foreach iterm [$port_net getITerms] {
      set port_buffer [$iterm getInst]
    }
    if {$port_buffer eq "NULL" || [llength [$port_net getITerms]] != 1} {
      error "scan port [$bterm getName] has no port buffer of its own"
    }
    # An input's port buffer drives the channel stretch, which repair may
    # not touch: at BUFx2 its slew there was 200 ps
    if {$kind eq "in"} {
      $port_buffer swapMaster $master
    }
    # An output's channel stretch starts at the chain's end flop
    set side [expr {$kind eq "in" ? "Y" : "A"}]
    set net [[$port_buffer findITerm $side] getNet]
    set inner_iterm NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getName] eq "scan_end_$port"} {
        set inner_iterm $iterm
      }
    }
    if {$inner_iterm eq "NULL" || [llength [$net getITerms]] != 2} {
      error "scan port [$bterm getName] does not reach one partition pin or chain end flop alone"
    }
    set box [$bterm getBBox]
    set x [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {[to_microns [$box yMin]] < 1.0 ? $strip_bottom + $clearance : $strip_top - $clearance}]
    set buffer [odb::dbInst_create $block $master buffer_scan_channel_$count]
    set strip_net [odb::dbNet_create $block buffer_scan_channel_net_$count]
    if {$kind eq "in"} {
      # port buffer -> channel -> buffer -> strip -> partition pin
      $inner_iterm disconnect
      $inner_iterm connect $strip_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $strip_net
    } else {
      # partition pin -> end flop -> strip -> buffer -> channel -> port buffer
      $inner_iterm disconnect
      $inner_iterm connect $strip_net
      [$buffer findITerm A] connect $strip_net
      [$buffer findITerm Y] connect $net
    }
    $buffer setLocation [to_dbu [expr {$x - $half_width}]] [to_dbu $y]
    $buffer setPlacementStatus PLACED
    # The edge channels, between the die's west and east edges and the
    # outer partitions, carry the clock trunk and its buffers, so they get
    # no routing blockages and their stretches run on M3: one of 170 um
    # reached 472.6 ps of slew at sign-off (run release-1.0). Each gets a
    # second buffer half way, which quarters the wire's share of the slew.
    if {$x < $first_column_left || $x > $last_column_right} {
      set port_y [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set middle [odb::dbInst_create $block $master buffer_scan_edge_$count]
      set middle_net [odb::dbNet_create $block buffer_scan_edge_net_$count]
      if {$kind eq "in"} {
        # port buffer -> net -> middle -> middle_net -> strip buffer
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $middle_net
        [$middle findITerm A] connect $net
        [$middle findITerm Y] connect $middle_net
      } else {
        # strip buffer -> middle_net -> middle -> net -> port buffer
        [$buffer findITerm Y] disconnect
        [$buffer findITerm Y] connect $middle_net
        [$middle findITerm A] connect $middle_net
        [$middle findITerm Y] connect $net
      }
      $middle setLocation [to_dbu [expr {$x - $half_width}]] [to_dbu [expr {($port_y + $y) / 2}]]
      $middle setPlacementStatus PLACED
      $middle_net setDoNotTouch 1
      lappend kept [$middle_net getName]
      incr edge_count
    }
    $net setDoNotTouch 1
    lappend kept [$net getName]
    incr count
  }
  utl::report "Scan channels: $count partition scan ports buffered at the strip, $edge_count edge channel stretches split"
  return $kept
}

# Takes apart the buffer and inverter tree that synthesis built on the
# output of one register, and hangs its loads again by location. Synthesis
# builds the tree without locations, so that one branch served loads at
# both ends of the strip. Each load keeps its polarity: those behind an odd
# number of inverters go to one new inverter beside the register. With
# bin_width above 0, the loads of each polarity are cut into bins of that
# width along x, each bin behind a buffer of the given cell at its loads'
# centre; repair then buffers the nets by their placed pins.
proc rebuild_register_fanout {register_name buffer_cell inverter_cell bin_width} {
  set block [ord::get_db_block]
  set register [$block findInst $register_name]
  if {$register eq "NULL"} {
    error "register $register_name not found"
  }
  set root ""
  foreach iterm [$register getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set root [$iterm getNet]
    }
  }
  if {$root eq ""} {
    error "register $register_name drives no net"
  }
  set tree {}
  set leaves [dict create 0 {} 1 {}]
  set front [list [list $root 0]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net polarity
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set output ""
        if {![$master isBlock] && [regexp {^(BUF|INV)x} [$master getName] -> kind]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal]} {
              set output [$other getNet]
            }
          }
        }
        if {$output ne "" && $output ne "NULL" && [llength [$output getBTerms]] == 0} {
          lappend tree $inst
          lappend next [list $output [expr {$polarity ^ ($kind eq "INV")}]]
        } else {
          dict lappend leaves $polarity $iterm
        }
      }
    }
    set front $next
  }
  if {[llength [$root getBTerms]]} {
    error "register $register_name drives a port"
  }

  # Remove the tree with its nets
  set inverters 0
  foreach inst $tree {
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr inverters
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          $load disconnect
        }
        odb::dbNet_destroy $net
      } elseif {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
  }

  set db [ord::get_db]
  lassign [$register getLocation] register_x register_y
  set nets [dict create 0 $root]
  set counts {}
  foreach polarity {0 1} {
    set loads [dict get $leaves $polarity]
    lappend counts [llength $loads]
    if {![llength $loads]} {
      continue
    }
    if {$polarity} {
      set inverter [odb::dbInst_create $block [$db findMaster $inverter_cell] ${register_name}_fanout_inverter]
      set net [odb::dbNet_create $block ${register_name}_fanout_inverted]
      [$inverter findITerm A] connect $root
      [$inverter findITerm Y] connect $net
      $inverter setLocation $register_x $register_y
      $inverter setPlacementStatus PLACED
      dict set nets 1 $net
    }
    set net [dict get $nets $polarity]
    if {$bin_width <= 0} {
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
      continue
    }
    set bins [dict create]
    foreach load $loads {
      set centre [pin_centre [$load getInst] [[$load getMTerm] getName]]
      dict lappend bins [expr {int(floor([lindex $centre 0] / $bin_width))}] [list $load {*}$centre]
    }
    dict for {bin members} $bins {
      set sum_x 0.0
      set sum_y 0.0
      foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
      }
      set name ${register_name}_fanout_p${polarity}_$bin
      set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] $name]
      set bin_net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $bin_net
      foreach member $members {
        set load [lindex $member 0]
        $load disconnect
        $load connect $bin_net
      }
      $buffer setLocation [to_dbu [expr {$sum_x / [llength $members]}]] [to_dbu [expr {$sum_y / [llength $members]}]]
      $buffer setPlacementStatus PLACED
    }
  }
  utl::report "Fan-out of $register_name: [llength $tree] synthesis buffers and inverters ($inverters inverters) removed, [lindex $counts 0] loads direct and [lindex $counts 1] inverted, bins of $bin_width um"
}
