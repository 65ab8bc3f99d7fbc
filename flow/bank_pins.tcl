# Port edge: every pin on the south edge, ordered by the data flow

# Bits of one port, lowest index first
proc port_bits {port} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      return [list $name]
    }
    set suffix [string range $name [string length $port] end]
    if {[string first $port $name] == 0 && [regexp {^\[([0-9]+)\]$} $suffix -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    error "port $port not found"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# One lane's request bits, in the order the bank input register takes them
proc lane_bits {lane lanes} {
  set names {}
  foreach port {req_valid req_write req_tag req_length req_posting req_key} {
    set bits [port_bits $port]
    set width [expr {[llength $bits] / $lanes}]
    lappend names {*}[lrange $bits [expr {$lane * $width}] [expr {($lane + 1) * $width - 1}]]
  }
  return $names
}

set lanes [llength [port_bits req_valid]]
set west_lanes [expr {$lanes / 2}]

# Responses gather about the clock pin at the middle of the edge, below the
# meta SRAM; lanes fan out west and east of them.
set postings [port_bits rsp_postings]
set half [expr {[llength $postings] / 2}]
set west {}
for {set lane 0} {$lane < $west_lanes} {incr lane} {
  lappend west {*}[lane_bits $lane $lanes]
}
foreach port {rsp_valid rsp_lane rsp_tag rsp_hit rsp_status rsp_parity_error} {
  lappend west {*}[port_bits $port]
}
lappend west {*}[lrange $postings 0 [expr {$half - 1}]]

set east [lrange $postings $half end]
foreach port {credit_return bank_ready rst_n scan_en} {
  lappend east {*}[port_bits $port]
}
for {set lane $west_lanes} {$lane < $lanes} {incr lane} {
  lappend east {*}[lane_bits $lane $lanes]
}

# Chain c's scan pins sit at (c + 1/2) / chains of the edge, where the
# stitch later finds its strip of flops
set ordered [concat $west [list clk] $east]
set scan_inputs [port_bits scan_in]
set scan_outputs [port_bits scan_out]
set chains [llength $scan_inputs]
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
  set position [expr {round(($chain + 0.5) * [llength $ordered] / $chains)}]
  set ordered [linsert $ordered $position [lindex $scan_inputs $chain] [lindex $scan_outputs $chain]]
}
set clock_index [lsearch -exact $ordered clk]
set west [lrange $ordered 0 [expr {$clock_index - 1}]]
set east [lrange $ordered [expr {$clock_index + 1}] end]

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $ordered} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "ports without a place on the edge: [lrange $missing 0 9]"
}

# M5 tracks clear of the M5 straps
set track_pitch 0.048
set track_offset 0.012
set strap_ranges {}
set strap_width [dict get $m5_strap width]
set strap_pitch [dict get $m5_strap pitch]
set strap_start [expr {$core_margin + [dict get $m5_strap offset]}]
set strap_pair [expr {2 * $strap_width + [dict get $m5_strap spacing]}]
for {set x $strap_start} {$x < $die_width} {set x [expr {$x + $strap_pitch}]} {
  lappend strap_ranges [list [expr {$x - $pin_strap_clearance}] [expr {$x + $strap_pair + $pin_strap_clearance}]]
}

proc free_tracks {low high} {
  global track_pitch track_offset strap_ranges
  set tracks {}
  set first [expr {int(ceil(($low - $track_offset) / $track_pitch))}]
  set last [expr {int(floor(($high - $track_offset) / $track_pitch))}]
  for {set index $first} {$index <= $last} {incr index} {
    set x [expr {$track_offset + $index * $track_pitch}]
    set clear 1
    foreach range $strap_ranges {
      if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend tracks $x
    }
  }
  return $tracks
}

proc place_spread {names low high} {
  global pin_layer pin_length
  set tracks [free_tracks $low $high]
  set count [llength $names]
  set available [llength $tracks]
  if {$available < $count} {
    error "$count pins need more than the $available free $pin_layer tracks between $low and $high um"
  }
  set index 0
  foreach name $names {
    set track [expr {$count > 1 ? round(double($index) * ($available - 1) / ($count - 1)) : $available / 2}]
    place_pin -pin_name $name -layer $pin_layer -pin_size [list 0.024 $pin_length] \
      -location [list [lindex $tracks $track] [expr {$pin_length / 2}]]
    incr index
  }
}

set centre [expr {$die_width / 2}]
set edge_low [expr {$core_margin + 1.0}]
set edge_high [expr {$die_width - $core_margin - 1.0}]
set centre_tracks [free_tracks [expr {$centre - 1.0}] [expr {$centre + 1.0}]]
set clock_x [lindex [lsort -real -command {apply {{a b} {
  expr {abs($a - $::centre) < abs($b - $::centre) ? -1 : 1}
}}} $centre_tracks] 0]
place_pin -pin_name clk -layer $pin_layer -pin_size [list 0.024 $pin_length] \
  -location [list $clock_x [expr {$pin_length / 2}]]
place_spread $west $edge_low [expr {$clock_x - 0.2}]
place_spread $east [expr {$clock_x + 0.2}] $edge_high
utl::report "Pins: [llength $west] west and [llength $east] east of clk at x $clock_x um"
