# Scan chains restitched along the clock tree's leaf nets

# After the clock tree each chain keeps its flops but visits them in bins
# of clock arrival, latest bin first, nearest flop next within a bin. A hop
# between bins then runs from a later clock to an earlier one, which only
# eases hold, and a hop within a bin sees at most the bin's width of skew.
# The chain keeps its port buffers.
proc scan_restitch_by_clock {chain_count arrivals bin_ps} {
  set block [ord::get_db_block]
  set chains [scan_trace_chains $chain_count]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set start_net [[[lindex $members 0] findITerm SI] getNet]
    set end_sink [scan_chain_end_sink $chain [[[lindex $members end] findITerm QN] getNet]]

    set bins [dict create]
    foreach inst $members {
      set bin [expr {int(floor([dict get $arrivals [$inst getName]] / $bin_ps))}]
      dict lappend bins $bin $inst
    }

    lassign [inst_center [lindex $members 0]] x y
    set order {}
    foreach bin [lsort -integer -decreasing [dict keys $bins]] {
      set left [dict get $bins $bin]
      while {[llength $left]} {
        set best 0
        set best_distance 1e18
        set index 0
        foreach inst $left {
          lassign [inst_center $inst] ix iy
          set distance [expr {abs($ix - $x) + abs($iy - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $index
          }
          incr index
        }
        set inst [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $inst
        lassign [inst_center $inst] x y
      }
    }

    set previous $start_net
    foreach inst $order {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $end_sink disconnect
    $end_sink connect $previous
  }
  utl::report "Scan restitch: $chain_count chains in bins of $bin_ps ps of clock arrival"
}

# The pin that leads to scan_out from the last flop's output: the port
# itself, or the input of the buffer chain in front of it. The walk back
# stops below a buffer whose output also feeds other pins, since repair can
# share one buffer between the scan path and the flop's functional loads,
# and moving that buffer's input would move those loads with it.
proc scan_chain_end_sink {chain last_net} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set sink $port
  set net [$port getNet]
  while {$net ne $last_net} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "scan_out\[$chain\] is not reached from its last flop through buffers"
    }
    if {$loads + [llength [$net getBTerms]] > 1} {
      break
    }
    set sink [$driver findITerm A]
    set net [$sink getNet]
  }
  return $sink
}
