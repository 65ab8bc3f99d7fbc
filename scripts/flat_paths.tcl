# Flat path reports for the budget and latency tables, one corner a session in sta, set by
# PATHS_KIND (prepare, budget or latency), PATHS_CORNER, PATHS_WORK, PATHS_TOP, PATHS_BANK, PATHS_STAGES
set ::flat_library_only 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]
set flat_work $::env(PATHS_WORK)
set kind $::env(PATHS_KIND)

if {$kind eq "prepare"} {
  if {[catch {flat_prepare [list $::env(PATHS_TOP) $::env(PATHS_BANK)]} reason]} {
    puts "PATHS FAIL $reason"
    exit 1
  }
  puts "PATHS DONE prepare"
  exit 0
}

set corner $::env(PATHS_CORNER)
set side [dict get {ss max ff min} $corner]
set banks [flat_load $corner]
source $flat_work/inputs.tcl
set tree [expr {[dict get $::flat_inputs tse_top tree] && [dict get $::flat_inputs tse_bank tree]}]
flat_constraints func $tree
set report $flat_work/${kind}_$corner.rpt
set channel [open $report w]
puts $channel "paths $kind $corner $side, [flat_basis $::flat_inputs]"
close $channel

# Report lines go straight into the file, as report_checks appends there too
proc note {report line} {
  set channel [open $report a]
  puts $channel $line
  close $channel
}

# Mean arrival over each partition's flops, midway between early and late.
# The SRAMs are left out, as the sign-off command's mean arrival leaves out
# macros.
proc mean_arrival {bank} {
  set prefix "[get_full_name $bank]/"
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string equal -length [string length $prefix] $prefix $name]} continue
    if {[get_property [$pin instance] ref_name] eq $::flat_sram} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {!$count} {
    error "no clocked flop in [get_full_name $bank]"
  }
  return [list [expr {$sum / $count}] $count]
}

# Leaf pins inside a partition on the net of each of its pins: the loads of
# an input, the driver of an output
proc inside_pins {bank port_pattern} {
  set prefix "[get_full_name $bank]/"
  set found {}
  foreach pin [get_pins -of_objects $bank] {
    if {![string match $port_pattern [get_property $pin lib_pin_name]]} continue
    set input [expr {[get_property $pin direction] eq "input"}]
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set leaf [$iterator next]
      if {[get_property $leaf is_hierarchical]} continue
      set name [get_full_name $leaf]
      if {![string equal -length [string length $prefix] $prefix $name]} continue
      if {[get_property $leaf direction] eq ($input ? "input" : "output")} {
        lappend found $leaf
      }
    }
    $iterator finish
  }
  return $found
}


# Latest arrival (max) or earliest (min) at the first cells inside an input,
# and earliest required (max) or latest (min) at the driver of an output,
# over rise and fall: the time that the top's side gives or asks for
proc boundary_time {pins input side} {
  set worst {}
  set where {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_${side}_$edge]
      set slack [get_property $pin slack_${side}_$edge]
      if {![string is double -strict $arrival] || ![string is double -strict $slack] || abs($slack) > 1e6} continue
      if {$input} {
        set time $arrival
        set later [expr {$side eq "max"}]
      } else {
        set time [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
        set later [expr {$side eq "min"}]
      }
      if {$worst eq "" || ($later ? $time > $worst : $time < $worst)} {
        set worst $time
        set where [get_full_name $pin]
      }
    }
  }
  return [list $worst $where]
}

if {$kind eq "budget"} {
  set groups {requests req_* input reset rst_n input responses rsp_* output credits credit_return* output
    ready bank_ready output}
  foreach bank $banks {
    set name [get_full_name $bank]
    lassign [mean_arrival $bank] mean flops
    note $report "=== mean $name $mean $flops"
    foreach {group pattern direction} $groups {
      set pins [inside_pins $bank $pattern]
      set input [expr {$direction eq "input"}]
      note $report "=== budget $name $group $side [llength $pins]"
      if {[llength $pins]} {
        lassign [boundary_time $pins $input $side] time pin
        note $report "boundary $time $pin"
        report_checks -through $pins -path_delay $side -format full -fields {input_pins hierarchical_pins} \
          -digits 1 >> $report
      }
    }
  }
}

if {$kind eq "latency"} {
  # Stages: {name level pattern}, the pattern a regular expression on the
  # instance name within its level; {bank} stands for the partition's number
  source $::env(PATHS_STAGES)
  # Registers and SRAMs on the far side of the logic that some cells drive
  proc driven_registers {cells} {
    set seen [dict create]
    set found [dict create]
    set queue [get_pins -of_objects $cells -filter "direction == output"]
    while {[llength $queue]} {
      set next {}
      foreach pin $queue {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} continue
        set iterator [$net connected_pin_iterator]
        while {[$iterator has_next]} {
          set leaf [$iterator next]
          if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne "input"} continue
          set instance [$leaf instance]
          set name [get_full_name $instance]
          if {[dict exists $seen $name]} continue
          dict set seen $name 1
          if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC_DFF|fakeram)} [get_property $instance ref_name]]} {
            dict set found $name 1
          } else {
            lappend next {*}[get_pins -of_objects $instance -filter "direction == output"]
          }
        }
        $iterator finish
      }
      set queue $next
    }
    return $found
  }

  proc named_cells {pattern} {
    set cells [get_cells $pattern]
    return [list [lmap cell $cells {get_full_name $cell}] $cells]
  }
  lassign [named_cells *] top_names top_cells
  foreach bank $banks {
    set name [get_full_name $bank]
    regexp {(\d+)$} $name -> number
    lassign [named_cells $name/*] bank_names bank_cells
    set cells {}
    foreach stage $stages {
      lassign $stage label level pattern driven
      set pattern [string map [list "{bank}" $number] $pattern]
      if {$level eq "top"} {
        set indices [lsearch -all -regexp $top_names $pattern]
        set chosen [lmap index $indices {lindex $top_cells $index}]
      } else {
        set indices [lsearch -all -regexp $bank_names "^[string map {. \\.} $name]/[string range $pattern 1 end]"]
        set chosen [lmap index $indices {lindex $bank_cells $index}]
      }

      # Synthesis may name a register array's flops after other elements, so
      # a stage marked driven keeps only the registers that the one before drives
      if {$driven} {
        set reached [driven_registers [lindex $cells end]]
        set chosen [lmap cell $chosen {
          if {![dict exists $reached [get_full_name $cell]]} continue
          set cell
        }]
      }
      lappend cells $chosen
      note $report "=== cells $name $level [llength $chosen] $label"
    }
    for {set index 1} {$index < [llength $stages]} {incr index} {
      set from [lindex $cells [expr {$index - 1}]]
      set to [lindex $cells $index]
      note $report "=== latency $name $index $side [llength $from] [llength $to]"
      if {[llength $from] && [llength $to]} {
        report_checks -from $from -to $to -path_delay $side -format full -digits 1 >> $report
      }
    }
  }
}

note $report "=== end"
puts "PATHS DONE $kind $corner"
exit 0
