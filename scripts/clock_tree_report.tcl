#!/bin/sh
# Clock insertion delay and skew over both levels at SS and FF:
#   scripts/clock_tree_report.tcl [-insertion PS] [-skew PS] [TOP BANK]
# TOP and BANK as for scripts/flat_timing.tcl. To see it fail, tighten a limit
# (scripts/clock_tree_report.tcl -skew 10), or give a top without a clock tree.
# Restart under openroad with the arguments in the environment \
CHECK_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

set ::flat_library_only 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]
set clock_script [file normalize [info script]]

# Rising clock arrival at every register and SRAM clock pin, in ps, as
# {pin group arrival}; the group is the partition or the top
proc clock_arrivals {banks} {
  set prefixes {}
  foreach bank $banks {
    lappend prefixes "[get_full_name $bank]/"
  }
  set found {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set group top
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        set group [string range $prefix 0 end-1]
        break
      }
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrives at $name"
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    lappend found [list $name $group $arrival [expr {$cell eq $::flat_sram}]]
  }
  if {![llength $found]} {
    error "no register clock pins"
  }
  return $found
}

proc clock_session {} {
  global flat_work
  lassign $::env(FLAT_SESSION) mode corner
  set banks [flat_load $corner]
  flat_constraints func 1

  # With the derates, then as the tree stands; limits are judged on the latter
  set derated [clock_arrivals $banks]
  unset_timing_derate
  set nominal [clock_arrivals $banks]

  set channel [open $flat_work/${mode}_${corner}_pins.txt w]
  foreach sink $nominal late $derated {
    if {[lindex $sink 0] ne [lindex $late 0]} {
      error "clock pins came in another order without the derates"
    }
    puts $channel [format "%8.1f %8.1f %s" [lindex $sink 2] [lindex $late 2] [lindex $sink 0]]
  }
  close $channel

  set result [dict create sinks [llength $nominal] srams 0]
  set late [lsort -real -index 2 $derated]
  dict set result derated_max [lindex $late end 2]
  set sorted [lsort -real -index 2 $nominal]
  dict set result early [lrange [lindex $sorted 0] 0 2]
  dict set result late [lrange [lindex $sorted end] 0 2]
  set groups [dict create]
  foreach sink $nominal {
    lassign $sink name group arrival sram
    dict lappend groups $group $arrival
    if {$sram} {
      dict incr result srams
      dict lappend groups "$group SRAMs" $arrival
    }
  }
  dict for {group values} $groups {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set result group $group [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
  set channel [open $flat_work/${mode}_${corner}.result w]
  puts $channel $result
  close $channel
}

proc clock_main {arguments} {
  global flat_work clock_script
  set insertion_limit 595.0
  set skew_limit 100.0
  set positional {}
  while {[llength $arguments]} {
    set arguments [lassign $arguments word]
    switch -- $word {
      -insertion { set arguments [lassign $arguments insertion_limit] }
      -skew { set arguments [lassign $arguments skew_limit] }
      default { lappend positional $word }
    }
  }
  foreach limit [list $insertion_limit $skew_limit] {
    if {![string is double -strict $limit]} {
      error "limit '$limit' is not a number"
    }
  }

  set inputs [flat_prepare $positional]
  foreach level {tse_top tse_bank} {
    if {![dict get $inputs $level tree]} {
      error "$level has no clock tree in [dict get $inputs $level stage]"
    }
  }
  set sessions {{clock ss} {clock ff}}
  set failed [flat_sessions $clock_script $sessions]
  if {[llength $failed]} {
    error "clock sessions [join $failed {, }] failed (see $flat_work/*.log)"
  }

  set faults {}
  set figures {}
  foreach session $sessions {
    set corner [lindex $session 1]
    set result [exec cat $flat_work/clock_$corner.result]
    lassign [dict get $result early] early_pin early_group early
    lassign [dict get $result late] late_pin late_group late
    set skew [expr {$late - $early}]
    puts [format "\n%s: %d clock pins (%d SRAMs), insertion %.1f ps (%.1f ps with the derates), skew %.1f ps" \
            [string toupper $corner] [dict get $result sinks] [dict get $result srams] $late [dict get $result derated_max] $skew]
    puts "  earliest $early_pin"
    puts "  latest   $late_pin"
    puts [format "  %-26s %6s %8s %8s %8s" group pins min mean max]
    dict for {group values} [dict get $result group] {
      puts [format "  %-26s %6d %8.1f %8.1f %8.1f" $group {*}$values]
    }
    if {$late > $insertion_limit} {
      lappend faults [format "%s insertion %.1f ps over %.0f" $corner $late $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend faults [format "%s skew %.1f ps over %.0f" $corner $skew $skew_limit]
    }
    lappend figures [format "%s insertion %.1f ps, skew %.1f ps" [string toupper $corner] $late $skew]
  }
  puts "\narrival at every pin, nominal then derated: $flat_work/clock_*_pins.txt"
  foreach fault $faults {
    puts "miss: $fault"
  }
  set figure [format "%s (limits %.0f and %.0f ps); %s" [join $figures "; "] $insertion_limit $skew_limit [flat_basis $inputs]]
  return [list [expr {[llength $faults] ? "FAIL" : "PASS"}] $figure]
}

if {[info exists ::env(FLAT_SESSION)]} {
  set flat_work $::env(FLAT_WORK)
  clock_session
  exit 0
}
set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
if {[catch {clock_main $arguments} outcome]} {
  puts "CHECK clock_tree FAIL $outcome"
  exit 1
}
puts "CHECK clock_tree [lindex $outcome 0] [lindex $outcome 1]"
exit [expr {[lindex $outcome 0] ne "PASS"}]
