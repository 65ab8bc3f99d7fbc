#!/bin/sh
# Flat timing of the top with its eight partitions: scripts/flat_timing.tcl [TOP BANK]
# TOP and BANK are sign-off output folders (layout/final.v, parasitics/CORNER.spef), by default
# build/signoff/tse_top and build/signoff/tse_bank. An .odb may stand in for a trial before sign-off.
# Runs itself under openroad. A crash or an exit without a verdict is a failure. \
name=flat_timing; log=$(mktemp); \
{ CHECK_ARGS="$*" openroad -no_init -no_splash -exit "$0" 2>&1; echo "status $?"; } | tee "$log" | grep -v '^status '; \
status=$(sed -n 's/^status //p' "$log"); \
if [ "$status" = 0 ] && grep -q "^CHECK $name[^ ]* PASS" "$log"; then rm -f "$log"; exit 0; fi; \
grep -q "^CHECK $name[^ ]* FAIL" "$log" || echo "CHECK $name FAIL openroad stopped with status $status before its verdict"; \
rm -f "$log"; exit 1

set flat_root [file dirname [file dirname [file normalize [info script]]]]
set flat_script [file normalize [info script]]
set flat_platform $::env(FLOW_HOME)/platforms/asap7
set flat_work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "$flat_root/build/checks"}]/flat
set flat_levels {tse_top tse_bank}
set flat_sram fakeram_256x128
set flat_sram_lib $flat_platform/lib/NLDM/$flat_sram.lib

# Liberty of one corner (SS or FF): every threshold, gunzipped into the work folder
proc flat_liberty {corner} {
  global flat_platform flat_work
  file mkdir $flat_work/lib
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain $flat_platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
      if {![llength $found]} {
        error "no $group $vt $corner Liberty in the platform"
      }
      set source [lindex $found 0]
      set target $flat_work/lib/[file tail [file rootname $source]]
      if {[file extension $source] ne ".gz"} {
        set target $source
      } elseif {![file exists $target]} {
        exec gzip -dc $source > $target.part
        file rename -force $target.part $target
      }
      lappend files $target
    }
  }
  return $files
}

# Sign-off output of a level (or an .odb for a trial), as given or by default
proc flat_source {level argument} {
  global flat_root
  set source [expr {$argument ne "" ? $argument : "$flat_root/build/signoff/$level"}]
  if {![file exists $source]} {
    error "$level: no sign-off output or database $source"
  }
  return [file normalize $source]
}

# Netlist and parasitics of one level
proc flat_prepare_level {level source} {
  global flat_work
  set folder $flat_work/$level
  file mkdir $folder
  if {[file isdirectory $source]} {
    set netlist $source/layout/final.v
    if {![file isfile $netlist] || [file size $netlist] == 0} {
      error "$level: no netlist $netlist"
    }
    set info [dict create netlist $netlist stage "sign-off output $source" parasitics extracted tree 1]
    set spefs [glob -nocomplain $source/parasitics/*.spef]
    foreach spef $spefs {
      set corner [string tolower [file rootname [file tail $spef]]]
      if {$corner in {slow ss max}} {
        dict set info spef_ss $spef
      } elseif {$corner in {fast ff min}} {
        dict set info spef_ff $spef
      }
    }
    foreach corner {ss ff} {
      if {![dict exists $info spef_$corner]} {
        error "$level: no $corner parasitics among [lmap spef $spefs {file tail $spef}] in $source/parasitics"
      }
      if {[file size [dict get $info spef_$corner]] == 0} {
        error "$level: [dict get $info spef_$corner] is empty"
      }
    }
    return $info
  }
  if {[file extension $source] ne ".odb"} {
    error "$level: $source is neither a sign-off output folder nor an .odb"
  }
  flat_write_level $level $source $folder
  source $folder/facts.tcl
  return [dict create netlist $folder/$level.v spef_ss $folder/$level.spef spef_ff $folder/$level.spef \
            stage [file tail $source] parasitics [expr {$routed ? "extracted" : "estimated from placement"}] tree $tree]
}

# A routed database is extracted, a placed one gets estimated wires with
# clock nets on M5. Whether it is routed or has a tree is read from it.
proc flat_write_level {level source folder} {
  global flat_platform
  file delete -force $folder/$level.v $folder/$level.spef $folder/facts.tcl
  set script $folder/prepare.tcl
  set channel [open $script w]
  foreach lib [flat_liberty SS] {
    puts $channel "read_liberty $lib"
  }
  puts $channel "read_liberty $::flat_sram_lib"
  puts $channel "read_db $source"
  puts $channel [string map [list @folder@ $folder @platform@ $flat_platform @level@ $level] {
if {[[ord::get_db_block] getName] ne "@level@"} {
  error "the database holds [[ord::get_db_block] getName], not @level@"
}
set routed 0
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  } elseif {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file @platform@/rcx_patterns.rules
  write_spef @folder@/@level@.spef
} else {
  source @platform@/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file @folder@/@level@.spef
}
write_verilog @folder@/@level@.v
set facts [open @folder@/facts.tcl w]
puts $facts "set routed $routed"
puts $facts "set tree [expr {$clock_nets > 1}]"
close $facts
}]
  close $channel
  if {[catch {exec openroad -no_init -no_splash -exit $script > $folder/prepare.log 2>@1}]} {
    set reason [exec sh -c "grep -m 1 -E '^(Error|\\\[ERROR)' $folder/prepare.log || true"]
    error "$level: netlist and parasitics of $source failed: $reason (see $folder/prepare.log)"
  }
  foreach file [list $folder/$level.v $folder/$level.spef $folder/facts.tcl] {
    if {![file exists $file] || [file size $file] == 0} {
      error "$level: $file was not written (see $folder/prepare.log)"
    }
  }
}

# Inputs of both levels, written for the timing sessions
proc flat_prepare {arguments} {
  global flat_levels flat_work
  if {[llength $arguments] > 2} {
    error "usage: scripts/flat_timing.tcl \[TOP BANK\]"
  }
  file mkdir $flat_work
  foreach stale [glob -nocomplain $flat_work/*.result $flat_work/*.log $flat_work/*.rpt $flat_work/*_pins.txt] {
    file delete $stale
  }
  set inputs [dict create]
  foreach level $flat_levels argument [lrange [concat $arguments {{} {}}] 0 1] {
    dict set inputs $level [flat_prepare_level $level [flat_source $level $argument]]
    puts "$level: [dict get $inputs $level stage], parasitics [dict get $inputs $level parasitics]"
  }
  flat_liberty FF
  set channel [open $flat_work/inputs.tcl w]
  puts $channel [list set ::flat_inputs $inputs]
  close $channel
  return $inputs
}

# What the figures rest on, for the verdict line
proc flat_basis {inputs} {
  set parts {}
  foreach level {tse_top tse_bank} {
    lappend parts "$level [dict get $inputs $level stage] ([dict get $inputs $level parasitics])"
  }
  if {![dict get $inputs tse_top tree] || ![dict get $inputs tse_bank tree]} {
    lappend parts "ideal clocks, since a level has no clock tree yet"
  }
  return [join $parts ", "]
}

# Runs this or another script in sta once for each session, at most
# CHECK_THREADS at a time, each with one corner loaded
proc flat_sessions {script sessions} {
  global flat_work
  set threads [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 2}]
  if {![string is integer -strict $threads] || $threads < 1 || $threads > 4} {
    error "CHECK_THREADS '$threads' is not from 1 to 4"
  }
  set failed {}
  for {set first 0} {$first < [llength $sessions]} {incr first $threads} {
    set running {}
    foreach session [lrange $sessions $first [expr {$first + $threads - 1}]] {
      set label [join $session _]
      file delete -force $flat_work/$label.result
      set ::env(FLAT_SESSION) $session
      set ::env(FLAT_WORK) $flat_work
      lappend running $label [open "|sta -no_splash -threads 1 -exit $script >& $flat_work/$label.log" w]
    }
    foreach {label channel} $running {
      if {[catch {close $channel}] || ![file exists $flat_work/$label.result]} {
        set reason [exec sh -c "grep -m 1 -E '^(Error|\\\[ERROR)' $flat_work/$label.log || true"]
        lappend failed "$label[expr {$reason ne "" ? " ($reason)" : ""}]"
      }
    }
  }
  return $failed
}

# sta: one corner's libraries, both netlists linked, each level's parasitics
proc flat_load {corner} {
  global flat_work flat_sram_lib
  source $flat_work/inputs.tcl
  foreach lib [flat_liberty [string toupper $corner]] {
    read_liberty $lib
  }
  read_liberty $flat_sram_lib
  read_verilog [dict get $::flat_inputs tse_bank netlist]
  read_verilog [dict get $::flat_inputs tse_top netlist]
  link_design tse_top
  set banks [get_cells -filter "ref_name == tse_bank" *]
  if {[llength $banks] != 8} {
    error "[llength $banks] partitions linked in the top, not eight"
  }
  read_spef [dict get $::flat_inputs tse_top spef_$corner]
  foreach bank $banks {
    read_spef -path [get_full_name $bank] [dict get $::flat_inputs tse_bank spef_$corner]
  }
  return $banks
}

# Leaf pins on the far side of each partition pin, by group: the loads
# inside for an input, outside for an output. A path across the boundary
# ends or passes there, so their slack is the boundary's.
proc flat_crossings {bank} {
  set prefix "[get_full_name $bank]/"
  set groups [dict create into {} out_of {} request {} response {} credit {}]
  foreach pin [get_pins -of_objects $bank] {
    set name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    set net [get_nets -quiet -of_objects $pin]
    if {$name eq "clk" || $net in {"" NULL}} continue
    set loads {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set leaf [$iterator next]
      if {[get_property $leaf is_hierarchical]} continue
      set leaf_name [get_full_name $leaf]
      set inside [string equal -length [string length $prefix] $prefix $leaf_name]
      set port [expr {[string first / $leaf_name] < 0}]
      set load [expr {$port ? [get_property $leaf direction] eq "output" : [get_property $leaf direction] eq "input"}]
      if {$load && $inside == ($direction eq "input")} {
        lappend loads $leaf
      }
    }
    $iterator finish
    dict lappend groups [expr {$direction eq "input" ? "into" : "out_of"}] {*}$loads
    foreach {group pattern} {request req_* response rsp_* credit credit_return*} {
      if {[string match $pattern $name]} {
        dict lappend groups $group {*}$loads
      }
    }
  }
  return $groups
}

# Worst slack among pins in ps, and its pin
proc flat_worst {pins side} {
  set worst {}
  set where {}
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set where $pin
    }
  }
  return [list $worst $where]
}

# Loaded drivers without parasitics; clock tree dummy loads drive nothing
proc flat_unannotated {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set names {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match Found* $name]} {
      lappend names $name
    }
  }
  if {[llength $names] > 20000} {
    return [llength $names]
  }
  set count 0
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      incr count
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr count
    }
  }
  return $count
}

# Flops and SRAMs that no clock reaches
proc flat_unclocked {} {
  set pins [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach cell [get_cells -hierarchical -filter "ref_name == $::flat_sram" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "clk"} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  set count 0
  dict for {name pin} $pins {
    if {![string is double -strict [get_property $pin arrival_max_rise]]} {
      incr count
    }
  }
  return [list $count [dict size $pins]]
}

proc flat_constraints {mode tree} {
  global flat_root flat_sram
  if {$tree} {
    set ::clock_tree_built 1
  }

  # The SRAM has a typical view only, so it gets 10% both ways. Set ahead of
  # the SDC, whose port budgets time the design once already.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$flat_sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$flat_sram]

  set here [pwd]
  cd $flat_root
  source constraints/tse_top.$mode.sdc
  cd $here

  # The specification's uncertainty and derates, whatever the SDC holds
  set_clock_uncertainty -setup 28 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 0.95 $kind
    set_timing_derate -late 1.05 $kind
  }
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
}

proc flat_session {} {
  global flat_work
  lassign $::env(FLAT_SESSION) mode corner
  set banks [flat_load $corner]
  set tree [expr {[dict get $::flat_inputs tse_top tree] && [dict get $::flat_inputs tse_bank tree]}]
  flat_constraints $mode $tree

  set result [dict create unannotated [flat_unannotated] unclocked [flat_unclocked] tree $tree]
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    dict set result $check wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    dict set result $check tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  }

  # Every partition boundary, and each bank's request and response links
  set report $flat_work/${mode}_${corner}_paths.rpt
  set channel [open $report w]
  puts $channel "Flat timing, $mode at $corner"
  close $channel
  set reported {}
  foreach bank $banks {
    set name [get_full_name $bank]
    set groups [flat_crossings $bank]
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      dict for {group pins} $groups {
        if {![llength $pins]} {
          error "no loads across the $group pins of $name"
        }
        lassign [flat_worst $pins $side] slack pin
        dict set result bank $name $group $check $slack
        if {$group ne "credit" && $pin ne "" && "$pin $side" ni $reported} {
          lappend reported "$pin $side"
          report_checks -through $pin -path_delay $side -fields {slew cap fanout} -digits 1 >> $report
        }
      }
    }
  }
  report_checks -path_delay max -group_path_count 10 -digits 1 >> $report
  report_checks -path_delay min -group_path_count 10 -digits 1 >> $report

  set channel [open $flat_work/${mode}_${corner}.result w]
  puts $channel $result
  close $channel
}

proc flat_read_result {label} {
  global flat_work
  set channel [open $flat_work/$label.result]
  set result [read $channel]
  close $channel
  foreach key {unannotated unclocked setup hold bank} {
    if {[catch {dict exists $result $key} present] || !$present} {
      error "$flat_work/$label.result has no $key"
    }
  }
  return $result
}

proc flat_main {arguments} {
  global flat_work flat_script
  set inputs [flat_prepare $arguments]
  if {"estimated from placement" in [list [dict get $inputs tse_top parasitics] [dict get $inputs tse_bank parasitics]]} {
    puts "note: placed databases with estimated wire parasitics, not extracted ones"
  }
  set sessions {{func ss} {func ff} {shift ss} {shift ff}}
  set failed [flat_sessions $flat_script $sessions]
  if {[llength $failed]} {
    error "timing sessions failed: [join $failed {; }] (see $flat_work/*.log)"
  }

  set faults {}
  set worst [dict create setup {} hold {}]
  set results [dict create]
  foreach session $sessions {
    lassign $session mode corner
    set result [flat_read_result ${mode}_${corner}]
    dict set results $mode $corner $result
    if {[dict get $result unannotated]} {
      lappend faults "$mode $corner: [dict get $result unannotated] loaded drivers without parasitics"
    }
    lassign [dict get $result unclocked] unclocked sinks
    if {$unclocked || !$sinks} {
      lappend faults "$mode $corner: $unclocked of $sinks flop and SRAM clock pins reached by no clock"
    }
    foreach check {setup hold} {
      set wns [dict get $result $check wns]
      set tns [dict get $result $check tns]
      puts [format "%-5s %s %-5s WNS %8.1f ps  TNS %10.1f ps" $mode $corner $check $wns $tns]
      if {[dict get $worst $check] eq "" || $wns < [lindex [dict get $worst $check] 0]} {
        dict set worst $check [list $wns "$mode $corner"]
      }
      if {$wns < 0} {
        lappend faults [format "%s %s %s %.1f ps" $mode $corner $check $wns]
      }
    }
  }

  # Boundary tables from the functional sessions: setup at SS, hold at the lower of SS and FF
  set ss [dict get $results func ss bank]
  set ff [dict get $results func ff bank]
  set groups {into out_of request response credit}
  foreach check {setup hold} {
    puts "\nfunc $check slack in ps across the partition pins[expr {$check eq "setup" ? " at SS" : " at SS and FF"}]"
    puts [format "%-20s %9s %9s %9s %9s %9s" partition {*}$groups]
    dict for {bank values} $ss {
      set row {}
      foreach group $groups {
        set slacks [list [dict get $values $group $check]]
        if {$check eq "hold"} {
          lappend slacks [dict get $ff $bank $group hold]
        }
        set slacks [lsearch -all -inline -not -exact $slacks {}]
        lappend row [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}]
      }
      puts [format "%-20s %9s %9s %9s %9s %9s" $bank {*}$row]
    }
  }

  set setup [dict get $worst setup]
  set hold [dict get $worst hold]
  set figure [format "setup %.1f ps (%s), hold %.1f ps (%s); %s" \
                [lindex $setup 0] [lindex $setup 1] [lindex $hold 0] [lindex $hold 1] [flat_basis $inputs]]
  puts "paths: $flat_work/*_paths.rpt"
  foreach fault [lrange $faults 0 9] {
    puts "miss: $fault"
  }
  if {[llength $faults]} {
    set figure "[lindex $faults 0]; $figure"
  }
  return [list [expr {[llength $faults] ? "FAIL" : "PASS"}] $figure]
}

if {[info exists ::flat_library_only]} {
  return
}
if {[info exists ::env(FLAT_SESSION)]} {
  set flat_work $::env(FLAT_WORK)
  flat_session
  exit 0
}
set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
if {[catch {flat_main $arguments} outcome]} {
  puts "CHECK flat_timing FAIL $outcome"
  exit 1
}
puts "CHECK flat_timing [lindex $outcome 0] [lindex $outcome 1]"
exit [expr {[lindex $outcome 0] ne "PASS"}]
