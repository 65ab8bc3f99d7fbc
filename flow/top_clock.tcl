# Clock trunk settings, clock arrivals at the top's registers and the
# partitions' pins, and the insertion and skew of both levels

# The trunk keeps three times the width on M6 and M7 and double spacing
# from the tree stage to the detailed route, and the tree stage estimates
# it on those two layers. With 0 its runs along the strip go back to single
# width at global route and the clock layers to M4 to M7, as in run top-s8.
set clock_trunk_wide 1
set clock_trunk_layers {M6 M7}

# Clock arrival of a pin at one corner in ps, midway between early and late
proc clock_arrival {pin scene} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $found clk $scene]} {
    return ""
  }
  return [expr {[dict get $found clk $scene] * 1e12}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Arrivals at the top's flops
proc register_arrivals {scene} {
  set times {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[$pin instance] cell] name] eq $::bank_cell} continue
    set time [clock_arrival [get_full_name $pin] $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

proc pin_arrivals {scene} {
  return [lmap inst [bank_instances] {clock_arrival [$inst getName]/clk $scene}]
}

# The partitions' own insertion at each corner, from their tree's report:
# flops min, mean and max, and the earliest and latest SRAM
set bank_inside [dict create]
set channel [open $::env(BANK_CLOCK_REPORT)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(ss|ff) flops: .* min ([0-9.]+) mean ([0-9.]+) max ([0-9.]+) ps} $line -> scene low middle high]} {
    dict set bank_inside $scene flops [list $low $middle $high]
  } elseif {[regexp {^(ss|ff) SRAM .* insertion ([0-9.]+) ps} $line -> scene time]} {
    dict lappend bank_inside $scene srams $time
  }
}
close $channel
foreach scene {ss ff} {
  if {![dict exists $bank_inside $scene flops] || ![dict exists $bank_inside $scene srams]} {
    error "no $scene flop and SRAM insertion in $::env(BANK_CLOCK_REPORT)"
  }
}

# Insertion and skew of each level and of both, partitions' flops and SRAMs
# counted at their pin's arrival plus their own tree
proc report_clock_levels {path} {
  global bank_inside
  set channel [open $path w]
  foreach scene {ss ff} {
    set pins [pin_arrivals $scene]
    foreach inst [bank_instances] time $pins {
      puts $channel [format "%s partition pin %-8s insertion %6.1f ps" $scene [$inst getName] $time]
    }
    set registers [register_arrivals $scene]
    lassign [dict get $bank_inside $scene flops] inside_min inside_mean inside_max
    set srams [dict get $bank_inside $scene srams]
    set pin_min [tcl::mathfunc::min {*}$pins]
    set pin_max [tcl::mathfunc::max {*}$pins]
    set register_min [tcl::mathfunc::min {*}$registers]
    set register_max [tcl::mathfunc::max {*}$registers]
    set earliest [tcl::mathfunc::min $register_min [expr {$pin_min + $inside_min}] [expr {$pin_min + [tcl::mathfunc::min {*}$srams]}]]
    set latest [tcl::mathfunc::max $register_max [expr {$pin_max + $inside_max}] [expr {$pin_max + [tcl::mathfunc::max {*}$srams]}]]
    puts $channel [format "%s partition pins: min %.1f mean %.1f max %.1f ps, skew %.1f ps" $scene \
      $pin_min [mean $pins] $pin_max [expr {$pin_max - $pin_min}]]
    puts $channel [format "%s top registers: %d, min %.1f mean %.1f max %.1f ps, skew %.1f ps" $scene \
      [llength $registers] $register_min [mean $registers] $register_max [expr {$register_max - $register_min}]]
    puts $channel [format "%s partition flops: min %.1f mean %.1f max %.1f ps" $scene \
      [expr {$pin_min + $inside_min}] [expr {[mean $pins] + $inside_mean}] [expr {$pin_max + $inside_max}]]
    puts $channel [format "%s top registers against partition flops: %+.1f ps (means)" $scene \
      [expr {[mean $registers] - [mean $pins] - $inside_mean}]]
    puts $channel [format "%s both levels with SRAMs: insertion min %.1f max %.1f ps, skew %.1f ps" $scene \
      $earliest $latest [expr {$latest - $earliest}]]
  }
  close $channel
  puts [exec cat $path]
}
