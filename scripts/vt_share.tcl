#!/bin/sh
# SLVT share of one level's standard cells: scripts/vt_share.tcl ODB [LIMIT_PCT]
# To see it fail, give a limit under the share (scripts/vt_share.tcl build/tse_bank/4_place.odb 5).
# Restart under openroad with the arguments in the environment \
CHECK_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

set name vt_share
proc verdict {result figure} {
  puts "CHECK $::name $result $figure"
  exit [expr {$result ne "PASS"}]
}

if {[catch {
  set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
  lassign $arguments database limit
  if {$limit eq ""} {
    set limit 35.0
  }
  if {$database eq "" || ![file exists $database]} {
    error "no database '$database' (usage: scripts/vt_share.tcl ODB \[LIMIT_PCT\])"
  }
  if {![string is double -strict $limit]} {
    error "limit '$limit' is not a number"
  }
  read_db $database
  set block [ord::get_db_block]
  set name vt_share/[$block getName]

  # Logic cells by threshold; taps, fillers, decaps and antenna diodes have
  # no function and would only thin the share, so they are left out
  set counts [dict create L 0 R 0 SL 0]
  set physical 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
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
  puts [format "SLVT %.1f%% of logic cells, %.1f%% with the physical cells counted" \
          $share [expr {100.0 * [dict get $counts SL] / ($cells + $physical)}]]
  set figure [format "%.1f%% SLVT (%d of %d logic cells), limit %.1f%%" $share [dict get $counts SL] $cells $limit]
  set result [expr {$share <= $limit ? "PASS" : "FAIL"}]
} message]} {
  verdict FAIL $message
}
verdict $result $figure
