# Top slew ECO on the ECO stage's database, timed on sign-off's parasitics
# of that database: the driver of every pin over the slew limit gets its
# SLVT twin, which keeps its outline, pins and wires, so that nothing is
# routed again. The ECO stage's own slew swaps are timed before its route;
# where that stage routes the whole top again (cells moved), sign-off of
# run s17 found 6 pins over the 320 ps limit by 0.04 to 0.51 ps.
source [file join [file dirname [info script]] top_common.tcl]

set corners {SS TT FF}
set_threads
read_corners $corners
foreach corner $corners {
  read_liberty -corner [string tolower $corner] $bank_views/tse_bank_[string tolower $corner].lib
}
read_db $build_dir/9_eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_sdc $sdc_file
set_max_transition 320 [current_design]
set_design_dont_use
foreach corner $corners {
  read_spef -corner [string tolower $corner] $::env(ECO_SPEF_DIR)/$corner.spef
}
report_parasitic_annotation

proc report_state {name} {
  set path [report_file 9_eco_slew_${name}_electrical.rpt]
  report_check_types -max_slew -max_capacitance -violators > $path
  set channel [open $path]
  set count [regexp -all -line {\(VIOLATED\)} [read $channel]]
  close $channel
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  utl::report "$name: $count slew or capacitance lines over the limit"
  return $count
}

report_state before
set swapped 0
set path [report_file 9_eco_slew_violators.rpt]
report_check_types -max_slew -violators > $path
set channel [open $path]
set text [read $channel]
close $channel
set seen [dict create]
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "slew violator $name is not a pin"
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set inst_name [get_full_name [$driver instance]]
    if {[dict exists $seen $inst_name]} continue
    dict set seen $inst_name 1
    set db_inst [sta::sta_to_db_inst [$driver instance]]
    set master [[$db_inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base]} {
      utl::report "Warning: driver $inst_name ($master) of $name has no slower threshold to leave"
      continue
    }
    replace_cell [get_cells $inst_name] [lindex [get_lib_cells */${base}SL] 0]
    utl::report "ECO: $inst_name $master -> ${base}SL (drives $name)"
    incr swapped
  }
}
utl::report "ECO: $swapped slew drivers swapped to SLVT"
set left [report_state after]

write_db $build_dir/9_eco_slew.odb
write_def $build_dir/9_eco_slew.def
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/9_eco_slew.v
if {$left} {
  utl::report "Warning: $left slew or capacitance lines left over the limit"
}
