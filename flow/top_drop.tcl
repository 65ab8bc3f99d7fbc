# Top supply drop at the bumps on the finished database. Nothing later in
# the flow reads it, so it runs beside the ECO.
source [file join [file dirname [info script]] top_common.tcl]

open_checkpoint 8_final.odb 0
set block [ord::get_db_block]

# Supply drop in the top grid, fed at the bumps. Each bump is modelled as
# points every 4 um along its M9 strap under the pad. The platform gives M8
# and M9 no resistance, which stops the analysis, so they take M7's sheet
# resistance, as sign-off does. The extraction rules' figures set per
# micron of a minimum wire made the mesh about a thousand times too good.
set tech [ord::get_db_tech]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}
set supply_volts {VDD 0.7 VSS 0.0}
set die [$block getDieArea]
set die_width [to_microns [$die xMax]]
set die_height [to_microns [$die yMax]]

# Does an M9 strap of the net cover the span x0 to x1 (um)?
proc strap_under {net_name x0 x1} {
  set left [to_dbu $x0]
  set right [to_dbu $x1]
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box xMin] <= $left && [$box xMax] >= $right} {
        return 1
      }
    }
  }
  return 0
}

# The bumps go to a report for sign-off's sources, and each becomes feed
# points of 1.6 um every 4 um along its strap
set half_pad [expr {$bump_pad_size / 2}]
set bump_channel [open [report_file 8_final_bumps.csv] w]
puts $bump_channel "net,x_um,y_um"
foreach net {VDD VSS} {
  set source_channel [open [report_file 8_final_sources_$net.csv] w]
  for {set x [dict get $bump_columns $net]} {$x <= $die_width - $half_pad} {set x [expr {$x + $bump_pitch}]} {
    if {![strap_under $net [expr {$x - 0.8}] [expr {$x + 0.8}]]} {
      error "no M9 strap of $net under the bump column at x = $x um"
    }
    for {set y [dict get $bump_rows $net]} {$y <= $die_height - $half_pad} {set y [expr {$y + $bump_pitch}]} {
      puts $bump_channel [format "%s,%.3f,%.3f" $net $x $y]
      for {set point [expr {-$half_pad}]} {$point <= $half_pad} {set point [expr {$point + 4.0}]} {
        puts $source_channel [format "%.3f, %.3f, 1.6, %.2f" $x [expr {$y + $point}] [dict get $supply_volts $net]]
      }
    }
  }
  close $source_channel
}
close $bump_channel

# Each partition draws its own estimate at SS with default activity, its
# five SRAMs at 3 mW each, through its M6 supply pins
foreach inst [bank_instances] {
  set_pdnsim_inst_power -inst [$inst getName] -power 0.038
}
file delete [report_file 8_final_ir.rpt]
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [dict get $supply_volts $net]
  tee -file [report_file 8_final_ir.rpt] -append \
    "analyze_power_grid -net $net -corner ss -vsrc [report_file 8_final_sources_$net.csv]"
}
step_done supply_drop
