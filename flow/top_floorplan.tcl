# Top floorplan: outline, partitions, pins, taps
source [file join [file dirname [info script]] top_common.tcl]

set_threads
read_physical_views
read_lef $bank_views/tse_bank.lef
read_corners {SS FF}
read_verilog $build_dir/1_synth.v
link_design tse_top
read_flow_sdc $sdc_file

# Every flop becomes its scan twin before anything is placed
scan_swap_flops scan_en

# Outline from the partition's size: two rows of four about the strip
set bank_master [[ord::get_db] findMaster $bank_cell]
set bank_width [to_microns [$bank_master getWidth]]
set bank_height [to_microns [$bank_master getHeight]]
set die_width [expr {2 * $edge_channel + 4 * $bank_width + 3 * $bank_channel}]
set die_height [expr {2 * $row_margin + 2 * $bank_height + $strip_height}]

# Core edges on the row and site grid
set core_right [expr {$core_margin + floor(($die_width - 2 * $core_margin) / 0.054) * 0.054}]
set core_top [expr {$core_margin + floor(($die_height - 2 * $core_margin) / 0.27) * 0.27}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Partitions: banks 0 to 3 in the north row (R0), 4 to 7 in the south row
# (MX), west to east, so that every port edge faces the strip
set south_y $row_margin
set north_y [expr {$die_height - $row_margin - $bank_height}]
foreach inst [bank_instances] {
  set bank [bank_number $inst]
  set column [expr {$bank % 4}]
  set x [expr {$edge_channel + $column * ($bank_width + $bank_channel)}]
  if {$bank < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation $north_orientation
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation $south_orientation
  }
}
foreach inst [bank_instances] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-8s %-3s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] [to_microns [$box xMin]] [to_microns [$box yMin]]]
}

# Every port edge must face the strip: the request pins of the north row lie
# on its south edge and those of the south row on its north edge
foreach inst [bank_instances] {
  set box [$inst getBBox]
  lassign [pin_centre $inst req_valid[0]] pin_x pin_y
  set to_south [expr {abs($pin_y - [to_microns [$box yMin]])}]
  set to_north [expr {abs([to_microns [$box yMax]] - $pin_y)}]
  set facing [expr {$to_south < $to_north ? "south" : "north"}]
  set wanted [expr {[bank_number $inst] < 4 ? "south" : "north"}]
  if {$facing ne $wanted || min($to_south, $to_north) > 1.0} {
    error "[$inst getName]: port edge faces $facing, the strip lies $wanted"
  }
}

# Rows stay 2 um clear of the partitions, and taps go in every row
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Pins
lassign [strip_box] strip_left strip_bottom strip_right strip_top

# Track offset and pitch of the pin layers, as the platform's tracks set them
set pin_tracks {M4 {0.012 0.048} M5 {0.012 0.048} M7 {0.016 0.064}}
proc on_track {value layer} {
  lassign [dict get $::pin_tracks $layer] offset pitch
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Pins spread evenly over a stretch of one edge, in list order
proc place_edge_pins {names edge layer from to} {
  global die_width die_height
  set count [llength $names]
  if {!$count} {
    return
  }
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west  { set location [list 0 [on_track $position $layer]] }
      east  { set location [list $die_width [on_track $position $layer]] }
      south { set location [list [on_track $position $layer] 0] }
      north { set location [list [on_track $position $layer] $die_height] }
    }
    if {$edge in {west east}} {
      set size {0.4 0.024}
    } else {
      set size {0.032 0.4}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc bus_bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Log stream, scan enable and the top's own scan inputs on the west edge in
# the strip, results and the top's own scan outputs on the east edge
set west_pins [concat [port_names s_axis_tdata*] [port_names s_axis_tkeep*] \
  s_axis_tlast s_axis_tuser s_axis_tvalid s_axis_tready scan_en [bus_bits scan_in 0 [expr {$scan_chain_count - 1}]]]
place_edge_pins $west_pins west $stream_pin_layer [expr {$strip_bottom + 2}] [expr {$strip_top - 2}]
set east_pins [concat [port_names m_axis_tdata*] m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready \
  [bus_bits scan_out 0 [expr {$scan_chain_count - 1}]]]
place_edge_pins $east_pins east $stream_pin_layer [expr {$strip_bottom + 2}] [expr {$strip_top - 2}]

# Clock at the south-west corner, in the west channel
place_edge_pins {clk} south $clock_pin_layer 2 [expr {$edge_channel - 2}]

# Reset at the foot of the middle channel between the partitions. Its pin
# register and the two port enables that sample it directly, for
# s_axis_tready at the west edge and m_axis_tvalid at the east edge, are
# then both about 450 um away; from the south-west corner the east enable
# was 600 um away and missed setup by 163 ps after placement.
set middle_channel [expr {$edge_channel + 2 * $bank_width + 1.5 * $bank_channel}]
place_edge_pins {rst_n} south $clock_pin_layer [expr {$middle_channel - 1}] [expr {$middle_channel + 1}]

# Each partition's chain ends come out on the die edge beyond it, in the
# channels beside it: the half of its chains nearer a channel goes to that
# channel. The global router gives no capacity over a partition, M7 too,
# so wires straight across a partition (ports above their pins) overflowed
# all along it by some 10,000 gcell edges; up a channel, they climb into
# the strip and run to their pins there. The ports keep clear of the M7
# supply straps, in the order of their pins.
proc under_m7_straps {x clearance} {
  global core_margin m7_strap_width m7_strap_spacing m7_strap_pitch m7_strap_offset
  set pair [expr {2 * $m7_strap_width + $m7_strap_spacing}]
  set first [expr {$core_margin + $m7_strap_offset}]
  set index [expr {floor(($x - $first) / $m7_strap_pitch)}]
  foreach k [list [expr {$index - 1}] $index [expr {$index + 1}]] {
    set start [expr {$first + $k * $m7_strap_pitch - $clearance}]
    set end [expr {$first + $k * $m7_strap_pitch + $pair + $clearance}]
    if {$x >= $start && $x <= $end} {
      return 1
    }
  }
  return 0
}

# Free M7 tracks from left to right, clear of the straps by 0.4 um
proc channel_tracks {left right} {
  lassign [dict get $::pin_tracks M7] offset pitch
  set tracks {}
  set x [expr {$offset + ceil(($left - $offset) / $pitch) * $pitch}]
  while {$x <= $right} {
    if {![under_m7_straps $x 0.4]} {
      lappend tracks $x
    }
    set x [expr {$x + $pitch}]
  }
  return $tracks
}

# Gaps beside the partitions of one row, west to east: {left right}
set row_columns {}
foreach inst [bank_instances] {
  if {[$inst getOrient] eq "MX"} {
    set box [$inst getBBox]
    lappend row_columns [list [to_microns [$box xMin]] [to_microns [$box xMax]]]
  }
}
set row_columns [lsort -real -index 0 $row_columns]
set gaps [list [list 0.0 [lindex $row_columns 0 0]]]
for {set column 0} {$column < [llength $row_columns] - 1} {incr column} {
  lappend gaps [list [lindex $row_columns $column 1] [lindex $row_columns [expr {$column + 1}] 0]]
}
lappend gaps [list [lindex $row_columns end 1] $die_width]

# Ports for each (edge, gap), with their pins' x
set channel_ports [dict create]
foreach inst [bank_instances] {
  set edge_y [expr {[$inst getOrient] eq "MX" ? 0 : $die_height}]
  set column [expr {[bank_number $inst] % 4}]
  for {set chain 0} {$chain < $bank_scan_chains} {incr chain} {
    set port [expr {$scan_chain_count + [bank_number $inst] * $bank_scan_chains + $chain}]
    set gap [expr {$chain < $bank_scan_chains / 2 ? $column : $column + 1}]
    foreach kind {scan_in scan_out} {
      set pin_x [lindex [pin_centre $inst "$kind\[$chain\]"] 0]
      dict lappend channel_ports "$edge_y $gap" [list $pin_x "$kind\[$port\]"]
    }
  }
}
dict for {key ports} $channel_ports {
  lassign $key edge_y gap
  lassign [lindex $gaps $gap] left right
  set tracks [channel_tracks [expr {$left + 1.0}] [expr {$right - 1.0}]]
  set ports [lsort -real -index 0 $ports]
  if {[llength $tracks] < [llength $ports]} {
    error "channel $gap holds [llength $tracks] free M7 tracks for [llength $ports] scan ports"
  }
  # Spread over the free tracks, in pin order
  set count [llength $ports]
  set index 0
  foreach entry $ports {
    set track [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    place_pin -pin_name [lindex $entry 1] -layer $bank_scan_pin_layer -location [list $track $edge_y] \
      -pin_size {0.032 0.4} -force_to_die_boundary
    incr index
  }
}

report_cells_by_module floorplan
write_db $build_dir/2_floorplan.odb
