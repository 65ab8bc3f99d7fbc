# Top power grid: rails and M5/M6 straps where cells sit, M7 straps that land
# on the partitions' M6 supply pins, and an M8/M9 mesh for the bumps
source [file join [file dirname [info script]] top_common.tcl]

open_checkpoint 2_floorplan.odb 0

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5

# M6 is the strip's main horizontal signal layer, so its straps are sparse
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7

# M7 crosses the partitions and picks up their M6 supply pins
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset

# Mesh under the bumps
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
  -pitch $m8_strap_pitch -offset $m8_strap_offset -number_of_straps $m8_strap_count
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
  -pitch $m9_strap_pitch -offset $m9_strap_offset

# The kit's default via arrays break the cut spacing from V6 upwards, so the
# cut pitch is set on those connections
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins join the M7 straps above them. The core
# grid keeps 2 um from a partition's sides but only 1 um from its edges
# towards the strip: with 2 um there the strip's first and last rows begin
# 2.02 um from the partitions, too close for an M5 strap to reach their
# outer VSS rail, which then drew its current along the rail from the
# channels (5.34% of drop at sign-off on run top-s9f, 0.61% elsewhere)
define_pdn_grid -name partitions -macro -cells $bank_cell -voltage_domains CORE -halo {2 1 2 1} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.08

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build_dir/3_pdn.odb
