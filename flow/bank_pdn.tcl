# Partition power grid: M1/M2 rails, M5 straps onto the SRAM pins, M6 straps as supply pins
source [file join [file dirname [info script]] common.tcl]
source [bank_settings_file]

set build_dir $::env(BUILD_DIR)
set_threads
read_physical_views
read_db $build_dir/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows and straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
  -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] -spacing [dict get $m6_strap spacing] \
  -pitch [dict get $m6_strap pitch] -offset [dict get $m6_strap offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The M5 straps cross the SRAMs' M4 supply bars and drop vias onto them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

set channel [open [report_file 3_pdn.rpt] w]
foreach net {VDD VSS} {
  set status [catch {check_power_grid -net $net} message]
  puts $channel "$net: [expr {$status ? "FAILED $message" : "connected"}]"
  if {$status} {
    close $channel
    error "power grid check failed on $net: $message"
  }
}
close $channel

write_db $build_dir/3_pdn.odb
