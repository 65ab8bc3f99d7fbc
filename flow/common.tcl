# Shared settings and procedures for both levels' Yosys and OpenROAD scripts

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]

# Settings of the partition's flow, unless a run names its own file
proc bank_settings_file {} {
  if {[info exists ::env(BANK_SETTINGS)] && $::env(BANK_SETTINGS) ne ""} {
    return $::env(BANK_SETTINGS)
  }
  return $::flow_dir/bank_settings.tcl
}

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_source_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set sram_lef $platform_dir/lef/fakeram_256x128.lef
set sram_lib $lib_source_dir/fakeram_256x128.lib

# The first threshold voltage gives the flops, the clock buffers and the taps
set vt_list {LVT RVT SLVT}
set vt_tags {L R SL}
set primary_tag [lindex $vt_tags 0]

set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

set tap_cell TAPCELL_ASAP7_75t_$primary_tag
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_tag
set tie_low_cell TIELOx1_ASAP7_75t_$primary_tag
set scan_flop_cell SDFHx1_ASAP7_75t_$primary_tag
set hold_buffer_cell BUFx2_ASAP7_75t_$primary_tag
set clock_buffers [list BUFx4_ASAP7_75t_$primary_tag BUFx8_ASAP7_75t_$primary_tag \
                     BUFx12_ASAP7_75t_$primary_tag BUFx16f_ASAP7_75t_$primary_tag]
set clock_root_buffer BUFx16f_ASAP7_75t_$primary_tag

# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH later
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Liberty files of one corner (SS, TT or FF); gzipped views are copied to lib_copy_dir
proc liberty_files {corner} {
  global lib_source_dir vt_list
  set copy_dir $::env(LIB_COPY_DIR)
  file mkdir $copy_dir
  set files {}
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set pattern $lib_source_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*
      set found [lsort [glob -nocomplain $pattern]]
      if {![llength $found]} {
        error "no Liberty file matches $pattern"
      }
      set source [lindex $found 0]
      if {[file extension $source] eq ".gz"} {
        set target $copy_dir/[file rootname [file tail $source]]
        if {![file exists $target]} {
          exec gzip -dc $source > $target.part
          file rename -force $target.part $target
        }
        lappend files $target
      } else {
        lappend files $source
      }
    }
  }
  return $files
}

# OpenROAD: technology, cell and macro views
proc read_physical_views {} {
  global tech_lef cell_lefs sram_lef
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
}

# OpenROAD: one or more corners, each with the typical-only SRAM view
proc read_corners {corners} {
  global sram_lib
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    set name [string tolower $corner]
    foreach lib [liberty_files $corner] {
      read_liberty -corner $name $lib
    }
    read_liberty -corner $name $sram_lib
  }
}

proc set_threads {} {
  set threads 4
  if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
    set threads $::env(THREADS)
  }
  set_thread_count $threads
}

# Wire parasitics before extraction. Clock nets are estimated on M5, since
# the platform's clock figure (51 ohm/um) overstates the tree's delay.
proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# The functional SDC as the flow reads it: scan_en is left free so that
# shift paths also get hold repair; each mode's SDC holds it for sign-off.
# Its setup paths are timed in neither mode, since it is constant in both,
# so the flow leaves them out instead of sizing its tree to 450 ps.
proc read_flow_sdc {sdc} {
  source $sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

proc set_design_dont_use {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
}

# Reports
proc report_file {name} {
  return $::env(BUILD_DIR)/reports/$name
}

proc slack_figures {scene} {
  set object [get_scenes $scene]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $object max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $object max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $object min]]
  return [list $setup $total $hold]
}

proc report_timing_summary {stage} {
  set path [report_file ${stage}_timing.rpt]
  set channel [open $path w]
  foreach scene {ss ff} {
    lassign [slack_figures $scene] setup total hold
    puts $channel [format "%-3s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $scene $setup $total $hold]
  }
  close $channel
  report_checks -scenes ss -path_delay max -group_path_count 20 -format end >> $path
  report_checks -scenes ss -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > [report_file ${stage}_setup_paths_ss.rpt]
  report_checks -scenes ff -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > [report_file ${stage}_hold_paths_ff.rpt]
  report_checks -scenes ss -path_delay min -digits 1 > [report_file ${stage}_hold_paths_ss.rpt]
  puts [exec cat $path]
}

# Cell count and area by the first level of hierarchy in the cell names
proc report_cells_by_module {stage} {
  set block [ord::get_db_block]
  set count [dict create]
  set area [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set module [lindex [split $name "."] 0]
    if {$module eq $name} {
      set module "(top level and flat logic)"
    }
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    dict incr count $module
    if {![dict exists $area $module]} {
      dict set area $module 0.0
    }
    dict set area $module [expr {[dict get $area $module] + $cell_area}]
  }
  set channel [open [report_file ${stage}_cells_by_module.rpt] w]
  puts $channel [format "%-40s %8s %12s" module cells area_um2]
  foreach module [lsort [dict keys $count]] {
    puts $channel [format "%-40s %8d %12.1f" $module [dict get $count $module] [dict get $area $module]]
  }
  close $channel
}

# Database units
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Utilization as sign-off counts it: cells, taps and macros over the core
proc core_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $used / $core_area}]
}

# Elapsed time marks in the log
set step_clock [clock milliseconds]
proc step_done {label} {
  set now [clock milliseconds]
  utl::report [format "Step %s done in %.1f s" $label [expr {($now - $::step_clock) / 1000.0}]]
  set ::step_clock $now
}
