#!/bin/sh
# SLVT share of one level's own cells: scripts/vt_share.tcl tse_bank|tse_top [ODB]
# Runs itself under openroad. A crash or an exit without a verdict is a failure. \
name=vt_share; log=$(mktemp); \
{ CHECK_ARGS="$*" openroad -no_init -no_splash -exit "$0" 2>&1; echo "status $?"; } | tee "$log" | grep -v '^status '; \
status=$(sed -n 's/^status //p' "$log"); \
if [ "$status" = 0 ] && grep -q "^CHECK $name[^ ]* PASS" "$log"; then rm -f "$log"; exit 0; fi; \
grep -q "^CHECK $name[^ ]* FAIL" "$log" || echo "CHECK $name FAIL openroad stopped with status $status before its verdict"; \
rm -f "$log"; exit 1

set name vt_share
proc verdict {result figure} {
  puts "CHECK $::name $result $figure"
  exit [expr {$result ne "PASS"}]
}

if {[catch {
  set root [file dirname [file dirname [file normalize [info script]]]]
  set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
  lassign $arguments level database
  if {$level ni {tse_bank tse_top}} {
    error "usage: scripts/vt_share.tcl tse_bank|tse_top \[ODB\]"
  }
  set name vt_share/$level
  if {$database eq ""} {
    set database $root/build/$level/8_final.odb
  }

  # The specification's limit; a run may only tighten it
  set limit 35.0
  if {[info exists ::env(SLVT_LIMIT_PCT)]} {
    set limit $::env(SLVT_LIMIT_PCT)
    if {![string is double -strict $limit] || $limit < 0 || $limit > 35.0} {
      error "SLVT_LIMIT_PCT '$limit' is not a number from 0 to 35"
    }
  }

  if {![file isfile $database]} {
    error "no database $database"
  }
  if {[catch {read_db $database} message]} {
    error "cannot read $database ($message)"
  }
  set block [ord::get_db_block]
  if {[$block getName] ne $level} {
    error "$database holds [$block getName], not $level"
  }

  # Logic cells by threshold. Taps, fillers, decaps and antenna diodes have
  # no function and would only thin the share, so they are left out.
  set counts [dict create L 0 R 0 SL 0]
  set physical 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell [$master getName]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} ||
        [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      incr physical
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $cell -> threshold]} {
      error "cell $cell of [$inst getName] has no threshold in its name"
    }
    dict incr counts $threshold
  }
  set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  if {$cells == 0} {
    error "no standard cells in $database"
  }

  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  puts [format "%s: %d logic cells, LVT %d, RVT %d, SLVT %d; %d taps, fillers and decaps left out" \
          $database $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] $physical]
  set figure [format "%.1f%% SLVT (%d of %d logic cells), limit %.1f%%" $share [dict get $counts SL] $cells $limit]
  if {$share > $limit} {
    set figure "over the limit: $figure"
  }
  set result [expr {$share <= $limit ? "PASS" : "FAIL"}]
} message]} {
  verdict FAIL $message
}
verdict $result $figure
