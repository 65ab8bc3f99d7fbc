#!/bin/sh
# Partition utilization: scripts/utilization.tcl [FINAL_ODB [FLOORPLAN_ODB]]
# Runs itself under openroad. A crash or an exit without a verdict is a failure. \
name=utilization; log=$(mktemp); \
{ CHECK_ARGS="$*" openroad -no_init -no_splash -exit "$0" 2>&1; echo "status $?"; } | tee "$log" | grep -v '^status '; \
status=$(sed -n 's/^status //p' "$log"); \
if [ "$status" = 0 ] && grep -q "^CHECK $name[^ ]* PASS" "$log"; then rm -f "$log"; exit 0; fi; \
grep -q "^CHECK $name[^ ]* FAIL" "$log" || echo "CHECK $name FAIL openroad stopped with status $status before its verdict"; \
rm -f "$log"; exit 1

set name utilization
proc verdict {result figure} {
  puts "CHECK $::name $result $figure"
  exit [expr {$result ne "PASS"}]
}

# Cell, tap and macro area of a block in um2, without fillers and decaps
proc block_areas {block} {
  set unit [$block getDbUnitsPerMicron]
  set areas [dict create cells 0.0 taps 0.0 macros 0.0]
  set counts [dict create cells 0 taps 0 macros 0 fill 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    set type [$master getType]
    if {[$master isBlock]} {
      set kind macros
    } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      set kind taps
    } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      dict incr counts fill
      continue
    } elseif {[string match CORE* $type]} {
      set kind cells
    } else {
      error "[$inst getName] is a $type cell ([$master getName]), which this count does not know"
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict incr counts $kind
  }
  set core [$block getCoreArea]
  dict set areas core [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
  dict set areas outline [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  return [dict merge $areas [dict create counts $counts]]
}

proc read_block {path} {
  if {![file isfile $path]} {
    error "no database $path"
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    error "cannot read $path: $message"
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$path holds no design"
  }
  set block [$chip getBlock]
  if {[$block getName] ne "tse_bank"} {
    error "$path holds [$block getName], and the utilization target is the partition's"
  }
  return $block
}

if {[catch {
  set root [file dirname [file dirname [file normalize [info script]]]]
  set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
  lassign $arguments final floorplan
  if {$final eq ""} {
    set final $root/build/tse_bank/8_final.odb
  }
  if {$floorplan eq ""} {
    set floorplan [file dirname $final]/2_floorplan.odb
  }

  # The specification's target, with the band in which the floorplan settles it
  set target 54.0
  set tolerance 0.5
  if {[info exists ::env(UTILIZATION_TOLERANCE_PCT)]} {
    set tolerance $::env(UTILIZATION_TOLERANCE_PCT)
    if {![string is double -strict $tolerance] || $tolerance < 0 || $tolerance > 0.5} {
      error "UTILIZATION_TOLERANCE_PCT '$tolerance' is not a number from 0 to 0.5"
    }
  }

  set planned [block_areas [read_block $floorplan]]
  set built [block_areas [read_block $final]]
  set name utilization/tse_bank

  if {[dict get $planned outline] ne [dict get $built outline]} {
    error "the core of $final ([dict get $built outline]) is not that of $floorplan ([dict get $planned outline])"
  }
  foreach areas [list $planned $built] {
    if {![dict get $areas counts macros] || ![dict get $areas counts cells]} {
      error "a database holds [dict get $areas counts cells] cells and [dict get $areas counts macros] macros"
    }
  }

  # Utilization of the synthesized netlist (scan flops swapped in) with taps and SRAMs
  set core [dict get $planned core]
  set used [expr {[dict get $planned cells] + [dict get $planned taps] + [dict get $planned macros]}]
  set synthesized [expr {100.0 * $used / $core}]
  set final_used [expr {[dict get $built cells] + [dict get $built taps] + [dict get $built macros]}]
  set placed [expr {100.0 * $final_used / $core}]

  puts [format "core %.1f um2, SRAMs %.1f um2 (%d)" $core [dict get $planned macros] [dict get $planned counts macros]]
  foreach {label areas file} [list floorplan $planned $floorplan final $built $final] {
    puts [format "%-9s cells %8.1f um2 (%6d), taps %6.1f um2 (%4d), utilization %.2f%%  %s" $label \
            [dict get $areas cells] [dict get $areas counts cells] [dict get $areas taps] [dict get $areas counts taps] \
            [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core}] $file]
  }
  puts [format "cell area grew %.1f%% after the floorplan" \
          [expr {100.0 * ([dict get $built cells] / [dict get $planned cells] - 1.0)}]]

  set figure [format "%.2f%% from the synthesized area with taps (target %.1f%% within %.1f), %.2f%% as built" \
                $synthesized $target $tolerance $placed]
  if {abs($synthesized - $target) > $tolerance} {
    set figure "off the specification's $target%: $figure"
  }
  set result [expr {abs($synthesized - $target) <= $tolerance ? "PASS" : "FAIL"}]
} message]} {
  verdict FAIL $message
}
verdict $result $figure
