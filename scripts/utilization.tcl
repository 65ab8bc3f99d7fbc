#!/bin/sh
# Partition utilization: scripts/utilization.tcl ODB [TARGET_PCT [GROWTH_PCT [HALO_UM]]]
# To see it fail, allow no growth (scripts/utilization.tcl build/tse_bank/4_place.odb 54 0).
# Restart under openroad with the arguments in the environment \
CHECK_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

set name utilization
proc verdict {result figure} {
  puts "CHECK $::name $result $figure"
  exit [expr {$result ne "PASS"}]
}

# Area of a union of rectangles {x0 y0 x1 y1}, on a grid of their edges
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set bottom [lindex $ys $j]
      set top [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $left && $x1 >= $right && $y0 <= $bottom && $y1 >= $top} {
          set area [expr {$area + ($right - $left) * ($top - $bottom)}]
          break
        }
      }
    }
  }
  return $area
}

if {[catch {
  set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
  lassign $arguments database target growth halo
  foreach {variable default} {target 54.0 growth 25.0 halo 2.0} {
    if {[set $variable] eq ""} {
      set $variable $default
    }
    if {![string is double -strict [set $variable]]} {
      error "$variable '[set $variable]' is not a number"
    }
  }
  if {$database eq "" || ![file exists $database]} {
    error "no database '$database' (usage: scripts/utilization.tcl ODB \[TARGET_PCT \[GROWTH_PCT \[HALO_UM\]\]\])"
  }
  read_db $database
  set block [ord::get_db_block]
  set name utilization/[$block getName]
  if {[$block getName] ne "tse_bank"} {
    error "the utilization target is the partition's, and this is [$block getName]"
  }
  set unit [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
  if {$core_area <= 0} {
    error "$database has no core area"
  }

  # Placed cells, taps and macros; fillers and decaps only take what is left
  set cells 0.0
  set taps 0.0
  set macros 0.0
  set counts [dict create cells 0 taps 0 macros 0 fill 0]
  set keepouts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    set cell [$master getName]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      dict incr counts macros
      set box [$inst getBBox]
      set keepout [$inst getHalo]
      if {$keepout ne "NULL"} {
        set grow [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
      } else {
        set step [expr {round($halo * $unit)}]
        set grow [list $step $step $step $step]
      }
      lassign $grow west south east north
      lassign $core_box core_x0 core_y0 core_x1 core_y1
      lappend keepouts [list [expr {max([$box xMin] - $west, $core_x0)}] [expr {max([$box yMin] - $south, $core_y0)}] \
                          [expr {min([$box xMax] + $east, $core_x1)}] [expr {min([$box yMax] + $north, $core_y1)}]]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $cell]} {
      set taps [expr {$taps + $area}]
      dict incr counts taps
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $cell]} {
      dict incr counts fill
    } elseif {[string match CORE* [$master getType]]} {
      set cells [expr {$cells + $area}]
      dict incr counts cells
    } else {
      error "[$inst getName] is a [$master getType] cell ($cell), which this count does not know"
    }
  }
  if {![dict get $counts macros] || ![dict get $counts cells]} {
    error "$database holds [dict get $counts cells] cells and [dict get $counts macros] macros"
  }

  set blocked [expr {[union_area $keepouts] / $unit / $unit}]
  set free [expr {$core_area - $blocked}]
  set overall [expr {100.0 * ($cells + $taps + $macros) / $core_area}]
  set logic [expr {100.0 * ($cells + $taps) / $free}]

  # The outline was sized for the target with the cell area at RTL freeze.
  # Placement, the tree and repairs add cells, so the cells and taps may
  # grow by GROWTH_PCT of what the target left them beside the macros.
  set macro_share [expr {100.0 * $macros / $core_area}]
  set limit [expr {$macro_share + ($target - $macro_share) * (1.0 + $growth / 100.0)}]

  puts [format "core %.1f um2, macros %.1f um2 (%d), cells %.1f um2 (%d), taps %.1f um2 (%d), %d fillers and decaps left out" \
          $core_area $macros [dict get $counts macros] $cells [dict get $counts cells] $taps [dict get $counts taps] [dict get $counts fill]]
  puts [format "cells, taps and macros over the core: %.2f%%" $overall]
  puts [format "cells and taps over the core less macros and %.1f um halos (%.1f um2 free): %.2f%%" $halo $free $logic]
  puts [format "limit %.2f%%: target %.1f%%, of which %.2f points are macros, with %.0f%% growth of the cells and taps" \
          $limit $target $macro_share $growth]
  set figure [format "%.2f%% (limit %.2f%%), logic %.2f%% of the free core" $overall $limit $logic]
  set result [expr {$overall <= $limit ? "PASS" : "FAIL"}]
} message]} {
  verdict FAIL $message
}
verdict $result $figure
