# Partition floorplan: outline, scan swap, SRAM row, taps and port edge
source [file join [file dirname [info script]] common.tcl]
source [bank_settings_file]
source $flow_dir/scan.tcl

set build_dir $::env(BUILD_DIR)
set_threads
read_physical_views
read_corners {SS FF}
read_verilog $build_dir/1_synth.v
link_design tse_bank
read_flow_sdc $::env(BANK_SDC)
set_design_dont_use

set block [ord::get_db_block]
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Scan flops
scan_swap_flops scan_en

# SRAMs by query, sorted by name
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != $macro_count} {
  error "found [llength $macros] instances of $macro_master, expected $macro_count"
}

# The meta SRAM takes the middle of the row: its address comes from the
# compare of all four key words, and key SRAMs 0 and 1 (left row) stay west
# of it, 2 and 3 (right row) east.
set meta [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] *meta*]
set row_order $macros
set macro_master_object [[lindex $macros 0] getMaster]
if {[llength $meta] == 1} {
  set meta_inst [$block findInst [lindex $meta 0]]
  set keys [lsearch -all -inline -not -exact $macros $meta_inst]
  set row_order [concat [lrange $keys 0 1] [list $meta_inst] [lrange $keys 2 end]]
} else {
  utl::warn FLW 1 "no single meta SRAM among [lmap inst $macros {$inst getName}]; row kept in name order"
}

# Outline: the SRAM row and its slots
set core_width [expr {$die_width - 2 * $core_margin}]
set slot_width [expr {$core_width / $macro_count}]
set macro_width [to_microns [$macro_master_object getWidth]]
set macro_height [to_microns [$macro_master_object getHeight]]

# The SRAM's pins are 24 nm squares on M4, reached only on an M4 track
# (offset 12 nm, pitch 48 nm). Flipped, a pin lands at the mirror of its
# LEF height, half a pitch off the grid unless the row is shifted for it.
set macro_pin [lindex [[$macro_master_object findMTerm "rd_out\[0\]"] getMPins] 0]
set macro_pin_box [lindex [$macro_pin getGeometry] 0]
set macro_pin_y [to_microns [expr {([$macro_pin_box yMin] + [$macro_pin_box yMax]) / 2}]]
proc macro_row_y {top} {
  global macro_height macro_pin_y macro_orientation
  set y [snap_down [expr {$top - $macro_height}] 0.048]
  if {$macro_orientation eq "MX"} {
    set pin_y [expr {$y + $macro_height - $macro_pin_y}]
  } else {
    set pin_y [expr {$y + $macro_pin_y}]
  }
  set off_track [expr {fmod($pin_y - 0.012 + 1000 * 0.048, 0.048)}]
  if {$off_track > 0.0005 && $off_track < 0.0475} {
    set y [expr {$y - $off_track}]
  }
  return [expr {round($y * 1000) / 1000.0}]
}
if {$slot_width - $macro_width < $pin_channel_width} {
  error "a core $core_width um wide leaves no $pin_channel_width um pin channel beside each SRAM"
}

# The checkerboard leaves the short rows in the pin channels untapped. A tap
# serves both wells of its row, so every other channel row gets one at its
# west end, and so do the first and last rows of each channel.
proc tap_channel_rows {} {
  global tap_cell tap_distance
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $tap_cell]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_bottom [[$block getCoreArea] yMin]

  set tapped [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [$box xMin]
  }

  set short [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] > [to_dbu $tap_distance]} continue
    set covered 0
    if {[dict exists $tapped [$box yMin]]} {
      foreach x [dict get $tapped [$box yMin]] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      dict set short [$box xMin],[expr {([$box yMin] - $core_bottom) / $row_height}] $row
    }
  }

  set added 0
  dict for {key row} $short {
    lassign [split $key ,] x index
    set even [expr {$index % 2 == 0}]
    set edge [expr {![dict exists $short $x,[expr {$index - 1}]] || ![dict exists $short $x,[expr {$index + 1}]]}]
    if {!$even && !$edge} continue
    set box [$row getBBox]
    set tap [odb::dbInst_create $block $master TAP_CHANNEL_$added]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus FIRM
    incr added
  }
  utl::report "Taps: $added more in the pin channel rows"
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# SRAM row along the north edge, each right-aligned in its slot so that
# its pins on the west edge face a channel
set core_top [expr {$die_height - $core_margin}]
set macro_y [macro_row_y $core_top]
set slot 0
foreach inst $row_order {
  set slot_right [expr {$core_margin + ($slot + 1) * $slot_width}]
  set macro_x [expr {$core_margin + [snap_down [expr {$slot_right - $macro_width - $core_margin}] 0.054]}]
  $inst setOrient $macro_orientation
  $inst setLocation [to_dbu $macro_x] [to_dbu $macro_y]
  $inst setPlacementStatus FIRM
  incr slot
}

# Taps, with rows cut around the SRAMs. The kit needs no end caps.
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo
tap_channel_rows

# The outline stays as frozen, so the synthesized area must still fit it
# within half a point of the target
set utilization [core_utilization]
utl::report [format "Outline %.3f x %.3f um: utilization %.2f%%" $die_width $die_height $utilization]
if {abs($utilization - $target_utilization) > 0.5} {
  error [format "utilization %.2f%% is more than half a point off %.1f%%" $utilization $target_utilization]
}
odb::dbDoubleProperty_create $block floorplan_utilization $utilization

# Routing layers and tracks
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Pin channels are kept clear of the global placer, since every SRAM pin
# leaves west on M4 through them and a full channel overflows at its mouth.
# The blockages are soft, so hold and repair buffers may still go there.
set channel_left $core_margin
foreach inst $row_order {
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [to_dbu $channel_left] [expr {[$box yMin] - [to_dbu $macro_halo]}] \
                  [$box xMin] [to_dbu $core_top]]
  $blockage setSoft
  set channel_left [to_microns [$box xMax]]
}

# Port edge
source $flow_dir/bank_pins.tcl

write_db $build_dir/2_floorplan.odb
report_cells_by_module 2_floorplan
set channel [open [report_file 2_floorplan.rpt] w]
puts $channel [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width [expr {$die_height - 2 * $core_margin}]]
puts $channel [format "utilization %.2f%% (cells, taps and SRAMs over the core)" $utilization]
foreach inst $row_order {
  set box [$inst getBBox]
  puts $channel [format "%-40s %s x %.3f y %.3f" [$inst getName] [$inst getOrient] [to_microns [$box xMin]] [to_microns [$box yMin]]]
}
close $channel
puts [exec cat [report_file 2_floorplan.rpt]]
