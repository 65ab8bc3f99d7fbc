#!/bin/sh
# Clock insertion delay and skew over both levels at SS and FF: scripts/clock_tree_report.tcl [TOP BANK]
# TOP and BANK as for scripts/flat_timing.tcl.
# Runs itself under openroad. A crash or an exit without a verdict is a failure. \
name=clock_tree; log=$(mktemp); \
{ CHECK_ARGS="$*" openroad -no_init -no_splash -exit "$0" 2>&1; echo "status $?"; } | tee "$log" | grep -v '^status '; \
status=$(sed -n 's/^status //p' "$log"); \
if [ "$status" = 0 ] && grep -q "^CHECK $name[^ ]* PASS" "$log"; then rm -f "$log"; exit 0; fi; \
grep -q "^CHECK $name[^ ]* FAIL" "$log" || echo "CHECK $name FAIL openroad stopped with status $status before its verdict"; \
rm -f "$log"; exit 1

set ::flat_library_only 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]
set clock_script [file normalize [info script]]

# Rising clock arrival in ps at every flop and SRAM clock pin, as
# {pin group arrival sram}; the group is the partition or the top.
# Clock gates and latches are no sinks.
proc clock_arrivals {banks} {
  set prefixes {}
  foreach bank $banks {
    lappend prefixes "[get_full_name $bank]/"
  }
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $::flat_sram} {
      lappend pins $pin 0
    }
  }
  foreach cell [get_cells -hierarchical -filter "ref_name == $::flat_sram" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "clk"} {
        lappend pins $pin 1
      }
    }
  }
  set found {}
  foreach {pin sram} $pins {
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
    lappend found [list $name $group $arrival $sram]
  }
  if {![llength $found]} {
    error "no flop or SRAM clock pins"
  }
  return $found
}

# Arrival at the first cells behind the clock pin, which holds the SDC's
# driving cell at the pin; it is counted in the insertion delay
proc clock_root_arrival {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_nets clk]] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    error "the clock pin drives no cell"
  }
  return [tcl::mathfunc::max {*}$arrivals]
}

proc clock_session {} {
  global flat_work
  lassign $::env(FLAT_SESSION) mode corner
  set banks [flat_load $corner]
  flat_constraints func 1

  # Insertion is judged as the tree stands, without the derates
  set derated [clock_arrivals $banks]
  unset_timing_derate
  set nominal [clock_arrivals $banks]
  set root [clock_root_arrival]

  set channel [open $flat_work/${mode}_${corner}_pins.txt w]
  puts $channel "# arrival in ps, nominal and derated, then the sink"
  foreach sink $nominal late $derated {
    if {[lindex $sink 0] ne [lindex $late 0]} {
      error "clock pins came in another order without the derates"
    }
    puts $channel [format "%8.1f %8.1f %s" [lindex $sink 2] [lindex $late 2] [lindex $sink 0]]
  }
  close $channel

  set result [dict create sinks [llength $nominal] srams 0 root $root]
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

# The specification's limit in ps, or a tighter one from the environment
proc clock_limit {variable limit} {
  if {![info exists ::env($variable)]} {
    return $limit
  }
  set value $::env($variable)
  if {![string is double -strict $value] || $value < 0 || $value > $limit} {
    error "$variable '$value' is not a number from 0 to $limit"
  }
  return $value
}

proc clock_main {arguments} {
  global flat_work clock_script
  set insertion_limit [clock_limit CLOCK_INSERTION_LIMIT_PS 595.0]
  set skew_limit [clock_limit CLOCK_SKEW_LIMIT_PS 100.0]

  set inputs [flat_prepare $arguments]
  foreach level {tse_top tse_bank} {
    if {![dict get $inputs $level tree]} {
      error "$level has no clock tree in [dict get $inputs $level stage]"
    }
  }
  set sessions {{clock ss} {clock ff}}
  set failed [flat_sessions $clock_script $sessions]
  if {[llength $failed]} {
    error "clock sessions failed: [join $failed {; }] (see $flat_work/*.log)"
  }

  set faults {}
  set figures {}
  foreach session $sessions {
    set corner [lindex $session 1]
    set channel [open $flat_work/clock_$corner.result]
    set result [read $channel]
    close $channel
    foreach key {sinks srams root derated_max early late group} {
      if {[catch {dict exists $result $key} present] || !$present} {
        error "$flat_work/clock_$corner.result has no $key"
      }
    }
    lassign [dict get $result early] early_pin early_group early
    lassign [dict get $result late] late_pin late_group late
    set skew [expr {$late - $early}]
    puts [format "\n%s: %d clock pins (%d SRAMs), insertion %.1f ps (%.1f ps with the derates), skew %.1f ps" \
            [string toupper $corner] [dict get $result sinks] [dict get $result srams] $late [dict get $result derated_max] $skew]
    puts [format "  arrival at the root of the tree %.1f ps, with the SDC's driving cell at the clock pin" [dict get $result root]]
    puts "  earliest $early_pin"
    puts "  latest   $late_pin"
    puts [format "  %-26s %6s %8s %8s %8s" group pins min mean max]
    dict for {group values} [dict get $result group] {
      puts [format "  %-26s %6d %8.1f %8.1f %8.1f" $group {*}$values]
    }
    if {[dict get $result srams] != 40} {
      lappend faults "$corner: [dict get $result srams] SRAM clock pins, not 40"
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
  if {[llength $faults]} {
    set figure "[join $faults {, }]; $figure"
  }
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
