# Partition settings and database held to the floorplan and scan targets

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set flow_dir $project_dir/flow
source $flow_dir/common.tcl
source $flow_dir/scan.tcl

set failures 0
proc rule {name ok message} {
  if {$ok} {
    puts "FLOORPLAN PASS $name"
  } else {
    puts "FLOORPLAN FAIL $name: $message"
    incr ::failures
  }
}

proc layer_number {layer} {
  if {![regexp {^M([0-9]+)$} $layer -> number]} {
    return 99
  }
  return $number
}

# The specification's figures
set spec_utilization 54.0
set spec_top_layer M6
set spec_macro_signal_layers {M5 M6}
set spec_channel 8.0
set spec_chain_limit 300
set package [open $project_dir/rtl/tse_pkg.sv]
set package_text [read $package]
close $package
if {![regexp {SCAN_CHAINS_BANK\s*=\s*([0-9]+)} $package_text -> spec_chains]} {
  error "SCAN_CHAINS_BANK not found in the package"
}

# Settings
if {![info exists ::env(CHECK_SETTINGS)]} {
  error "CHECK_SETTINGS names no settings file"
}
source $::env(CHECK_SETTINGS)

rule settings/utilization [expr {$target_utilization == $spec_utilization}] \
  "target utilization $target_utilization%, the specification's is $spec_utilization%"
rule settings/routing_layers \
  [expr {[layer_number $max_routing_layer] == [layer_number $spec_top_layer] && [layer_number $min_routing_layer] <= 2}] \
  "signals route $min_routing_layer to $max_routing_layer, the partition routes M1 to $spec_top_layer"
rule settings/clock_layers [expr {[layer_number $max_routing_layer] <= 6 && [layer_number $min_clock_layer] >= [layer_number $min_routing_layer]}] \
  "clock layers from $min_clock_layer lie outside the signal layers"
rule settings/macro_signal_layers [expr {[lsort $macro_signal_layers] eq [lsort $spec_macro_signal_layers]}] \
  "signals over the SRAMs on $macro_signal_layers, the plan allows $spec_macro_signal_layers"
rule settings/pin_layer [expr {[layer_number $pin_layer] <= [layer_number $spec_top_layer] && [layer_number $pin_layer] % 2 == 1}] \
  "pins on $pin_layer, which is not a vertical layer up to $spec_top_layer for the south edge"
rule settings/pin_edge [expr {$pin_edge eq "south"}] "pins on the $pin_edge edge, the port edge is south"
rule settings/power_layers [expr {$rail_layers eq {M1 M2} && $strap_layers eq {M5 M6} && $supply_pin_layer eq "M6"}] \
  "rails $rail_layers, straps $strap_layers and supply pins on $supply_pin_layer, the plan has M1 M2, M5 M6 and M6"
rule settings/pin_channel [expr {$pin_channel_width >= $spec_channel && $macro_halo > 0}] \
  "pin channel $pin_channel_width um and halo $macro_halo um, each SRAM needs $spec_channel um on its pin side"
rule settings/macro_orientation [expr {$macro_orientation in {R0 MX} && $macro_count == 5}] \
  "$macro_count SRAMs in $macro_orientation; five SRAMs with their pins on the west edge need R0 or MX"
rule settings/scan [expr {$scan_chain_count == $spec_chains && $scan_chain_limit <= $spec_chain_limit}] \
  "$scan_chain_count chains of up to $scan_chain_limit, the package has $spec_chains chains of at most $spec_chain_limit"

# Database
if {[info exists ::env(CHECK_DATABASE)] && $::env(CHECK_DATABASE) ne ""} {
  set database $::env(CHECK_DATABASE)
  if {![file exists $database]} {
    error "database $database not found"
  }
  if {[file extension $database] eq ".def"} {
    read_physical_views
    read_def $database
  } else {
    read_db $database
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # Utilization
  set utilization [core_utilization]
  set recorded [odb::dbDoubleProperty_find $block floorplan_utilization]
  set at_floorplan [expr {$recorded eq "NULL" ? $utilization : [$recorded getValue]}]
  rule database/floorplan_utilization [expr {abs($at_floorplan - $target_utilization) <= 0.5}] \
    [format "%.2f%% at the floorplan, the target is %.1f%%" $at_floorplan $target_utilization]
  rule database/utilization [expr {$utilization <= $target_utilization + $utilization_growth_limit}] \
    [format "%.2f%% now, more than %.1f points over the target" $utilization $utilization_growth_limit]

  # SRAM row along the north edge
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  rule database/macro_count [expr {[llength $macros] == $macro_count}] \
    "[llength $macros] macros, the plan has $macro_count"
  set wrong {}
  set off_row {}
  set narrow {}
  set channel_left [$core xMin]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ne $macro_orientation} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend wrong "[$inst getName] [$inst getPlacementStatus]"
    }
    if {[to_microns [expr {[$core yMax] - [$box yMax]}]] > 0.5} {
      lappend off_row "[$inst getName] top at [to_microns [$box yMax]] um"
    }
    set channel [to_microns [expr {[$box xMin] - $channel_left}]]
    if {$channel < $pin_channel_width} {
      lappend narrow [format "%s %.2f um" [$inst getName] $channel]
    }
    set channel_left [$box xMax]
  }
  rule database/macro_orientation [expr {![llength $wrong]}] "not fixed in $macro_orientation: $wrong"
  rule database/macro_row [expr {![llength $off_row]}] "not flush with the north edge of the core: $off_row"
  rule database/pin_channels [expr {![llength $narrow]}] "pin channels under $pin_channel_width um: $narrow"

  # Keep-outs: no cell within the halo, and a blockage over every channel
  set halo [to_dbu $macro_halo]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
          [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  rule database/halo [expr {![llength $intruders]}] \
    "[llength $intruders] cells within $macro_halo um of an SRAM: [lrange $intruders 0 4]"
  set open_channels {}
  set channel_left [$core xMin]
  foreach macro $macros {
    set box [$macro getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] <= $channel_left + 1 && [$area xMax] >= [$box xMin] - 1 && [$area yMax] >= [$box yMax] - 1} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open_channels [$macro getName]
    }
    set channel_left [$box xMax]
  }
  rule database/channel_keepout [expr {![llength $open_channels]}] \
    "no placement blockage over the pin channel of $open_channels"

  # Pins: south edge, on the pin layer, clock at the middle, lanes in order
  set off_edge {}
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set placed 1
        set layer [[$box getTechLayer] getName]
        if {[$box yMin] != [$die yMin] || $layer ne $pin_layer} {
          lappend off_edge "[$bterm getName] on $layer at y [to_microns [$box yMin]]"
        }
        dict set pins [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    if {!$placed} {
      lappend off_edge "[$bterm getName] unplaced"
    }
  }
  rule database/pin_side [expr {![llength $off_edge]}] \
    "[llength $off_edge] pins off the south edge or off $pin_layer: [lrange $off_edge 0 4]"
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set clock_offset [expr {[dict exists $pins clk] ? abs([dict get $pins clk] - $centre) : 1e9}]
  rule database/clock_pin [expr {$clock_offset <= [to_dbu 1.0]}] \
    "clk is [format %.1f [to_microns $clock_offset]] um from the middle of the south edge"

  set lanes 0
  dict for {name x} $pins {
    if {[string match {req_valid\[*} $name]} {
      incr lanes
    }
  }
  set spans {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend spans [list 1e12 -1e12]
  }
  dict for {name x} $pins {
    if {![regexp {^(req_[a-z]+)\[([0-9]+)\]$} $name -> port bit]} continue
    set width 0
    dict for {other unused} $pins {
      if {[string match "${port}\\\[*" $other]} {
        incr width
      }
    }
    set lane [expr {$bit / ($width / $lanes)}]
    lassign [lindex $spans $lane] low high
    lset spans $lane [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
  }
  set lane_faults {}
  for {set lane 1} {$lane < $lanes} {incr lane} {
    if {[lindex $spans $lane 0] <= [lindex $spans [expr {$lane - 1}] 1]} {
      lappend lane_faults "lane $lane overlaps lane [expr {$lane - 1}]"
    }
  }
  dict for {name x} $pins {
    if {[string match req_* $name] || [string match scan_* $name]} continue
    for {set lane 0} {$lane < $lanes} {incr lane} {
      if {$x >= [lindex $spans $lane 0] && $x <= [lindex $spans $lane 1]} {
        lappend lane_faults "$name inside lane $lane"
      }
    }
  }
  rule database/pin_order [expr {$lanes > 0 && ![llength $lane_faults]}] \
    "request pins not grouped west to east by lane: [lrange $lane_faults 0 4]"

  # Supply pins and routing layers
  set supply_faults {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
            lappend supply_faults "[$bterm getName] on [[$box getTechLayer] getName]"
          }
        }
      }
    }
  }
  rule database/supply_pins [expr {![llength $supply_faults]}] "supply pins off $supply_pin_layer: [lrange $supply_faults 0 4]"
  set high_wires {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
      if {[layer_number [[$shape getTechLayer] getName]] > [layer_number $max_routing_layer]} {
        lappend high_wires [$net getName]
        break
      }
    }
  }
  rule database/routing_layers [expr {![llength $high_wires]}] \
    "[llength $high_wires] signal nets above $max_routing_layer: [lrange $high_wires 0 4]"

  # Scan: every flop swapped, and once stitched, chains within the limit
  set flops [scan_flops]
  set plain {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
      lappend plain [$inst getName]
    }
  }
  rule database/scan_swap [expr {![llength $plain] && [llength $flops] <= $scan_chain_count * $scan_chain_limit}] \
    "[llength $plain] flops without scan, [llength $flops] scan flops for $scan_chain_count chains of $scan_chain_limit"
  set stitched 0
  foreach inst $flops {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      set stitched 1
      break
    }
  }
  if {$stitched} {
    set chains [scan_trace_chains $scan_chain_count]
    set lengths [lmap chain $chains {llength $chain}]
    set members 0
    set unterminated {}
    set index 0
    foreach chain $chains {
      incr members [llength $chain]
      set tail [lindex $chain end]
      set reached 0
      if {$tail ne ""} {
        set pending [list [[$tail findITerm QN] getNet]]
        set visited [dict create]
        while {[llength $pending] && !$reached} {
          set net [lindex $pending 0]
          set pending [lrange $pending 1 end]
          foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$index\]"} {
              set reached 1
            }
          }
          foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] &&
                ![dict exists $visited [$inst getName]]} {
              dict set visited [$inst getName] 1
              lappend pending [[$inst findITerm Y] getNet]
            }
          }
        }
      }
      if {!$reached} {
        lappend unterminated $index
      }
      incr index
    }
    rule database/chain_length [expr {[tcl::mathfunc::max {*}$lengths] <= $scan_chain_limit}] \
      "longest chain [tcl::mathfunc::max {*}$lengths] flops, the limit is $scan_chain_limit"
    rule database/chain_cover [expr {$members == [llength $flops] && ![llength $unterminated]}] \
      "$members of [llength $flops] scan flops on chains, chains $unterminated do not end on their scan_out"
    puts "chains: $scan_chain_count of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
  } else {
    puts "chains: not stitched yet"
  }
  puts [format "utilization %.2f%% (floorplan %.2f%%)" $utilization $at_floorplan]
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures rules broken"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
