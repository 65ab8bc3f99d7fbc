# Views, checkpoints and reports shared by the top's OpenROAD stages
source [file join [file dirname [info script]] common.tcl]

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
  set_wire_parasitics
  set_design_dont_use
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc bank_instances {} {
  global bank_cell
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $bank_cell} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# The strip between the rows: {x0 y0 x1 y1} in microns
proc strip_box {} {
  set top 1e9
  set bottom -1e9
  foreach inst [bank_instances] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set bottom [expr {max($bottom, [microns [$box yMax]])}]
    } else {
      set top [expr {min($top, [microns [$box yMin]])}]
    }
  }
  set die [[ord::get_db_block] getDieArea]
  return [list [microns [$die xMin]] $bottom [microns [$die xMax]] $top]
}

# Centre of an instance pin in microns
proc pin_centre {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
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
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match TAPCELL* $cell]} {
      dict incr counts taps
    } elseif {[string match {*DFF*} $cell] || [string match {SDF*} $cell]} {
      dict incr counts flops
    } elseif {[string match ICG* $cell]} {
      dict incr counts clock_gates
    } elseif {[regexp {^hold[0-9]} $name]} {
      dict incr counts hold_cells
    } elseif {[regexp {^(clkbuf|clkload|trunk_|cts_|delaybuf|split)} $name] && [string match BUF* $cell]} {
      dict incr counts clock_buffers
    } elseif {[regexp {^(rebuffer|wire|split|max_cap|max_length|load_slew|input|output|fanout|buffer|gate_clone)[0-9_]} $name]} {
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
