# Partition abstract for the top: the LEF, or one corner's timing view per session
source [file join [file dirname [info script]] common.tcl]
source [bank_settings_file]

set build_dir $::env(BUILD_DIR)
set source $::env(ABSTRACT_SOURCE)
set view $::env(ABSTRACT_VIEW)
set out_dir $build_dir/abstract
file mkdir $out_dir
set_threads
read_physical_views

if {$view eq "lef"} {
  set lef_file $out_dir/$::env(ABSTRACT_LEF)
  read_db $source
  write_abstract_lef -bloat_occupied_layers $lef_file.part

  # The top places the partition R0 or MX, so its LEF allows the flip
  set channel [open $lef_file.part]
  set text [read $channel]
  close $channel
  if {![regsub {(\n  CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X ;\n" text]} {
    error "no CLASS BLOCK line in the abstract LEF"
  }

  # The top's floorplan reads the LEF of the partition's power grid stage,
  # while the partition is still being routed. Its obstructions reach the
  # outline's full height, so the routed partition gives the same LEF: on
  # the grid stage they ended 0.5 um lower than on the routed one.
  if {![regexp {\n  SIZE [0-9.]+ BY ([0-9.]+) ;} $text -> height]} {
    error "no SIZE line in the abstract LEF"
  }
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obstructions]} {
    error "no OBS section in the abstract LEF"
  }
  lassign $obstructions from to
  set section [string range $text $from $to]
  set count [regsub -all {RECT +([0-9.]+) +0 +([0-9.]+) +[0-9.]+ ;} $section "RECT  \\1 0 \\2 $height ;" section]
  if {$count != [regexp -all {RECT} $section]} {
    error "an obstruction of the abstract LEF does not start at the outline's lower edge"
  }
  set text [string replace $text $from $to $section]

  set channel [open $lef_file w]
  puts -nonewline $channel $text
  close $channel
  file delete $lef_file.part
  exit
}

# One corner alone, or the fast view would get the slow clock-to-output
read_corners [list [string toupper $view]]
read_db $source

# The view is written from the functional SDC without its driving cells,
# because write_timing_model would count the clock port's driver into
# every arc. Scan enable stays free so that the shift arcs are kept.
set channel [open $::env(BANK_SDC)]
set text [read $channel]
close $channel
set kept {}
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    lappend kept $line
  }
}
set abstract_sdc $out_dir/tse_bank_$view.sdc
set channel [open $abstract_sdc w]
puts $channel [join $kept "\n"]
close $channel

set tree_cells [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] clkbuf*]]
set ::clock_tree_built [expr {$tree_cells > 0}]
read_flow_sdc $abstract_sdc
# Routed wires are extracted, placed ones estimated. The extraction goes
# through a SPEF file, since extract_parasitics alone left every net
# unannotated in the timer and the views without their wires.
if {[grt::have_detailed_route [ord::get_db_block]]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/tse_bank_$view.spef
  read_spef $out_dir/tse_bank_$view.spef
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name tse_bank_$view -cell_name tse_bank $out_dir/tse_bank_$view.lib
utl::report "Abstract $view from $source, clock tree [expr {$::clock_tree_built ? "built" : "ideal"}]"
