# Top timing ECO, second session: detailed route of the rerouted nets, fill
# and the views. The router runs apart from the repair and its three
# corners of parasitics, since it took some 20 GB on the full top.
source [file join [file dirname [info script]] top_common.tcl]

# The router needs no timing, so the session holds only the layout.
set stage $::env(ECO_STAGE)
set_threads
read_db $build_dir/${stage}_grt.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Signal nets that the repair left without wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
utl::report "ECO: $unrouted nets to route"
file delete -force [report_file ${stage}_drc.rpt]

# On a routed database the router rips up and routes every net again in
# its first pass, however few lost their wires (40 minutes of run
# top-s7-eco's 96). Trial eco-rel-plain let it do so on run release-1.0's
# ECO (2,676 nets without wires): 29 minutes a pass at 4 threads, and in
# the third pass it stopped with DRT-1231 on a pin of a net that kept its
# wires, far from any changed cell (runs/top_eco.rst). So every net that keeps its wires is held while the
# router runs: its shapes are copied into special wiring, which the router
# only avoids, and its own wire is detached and its pins disconnected. The
# router deletes the wire of every net that it does not route, and with
# the pins connected it crashed writing back their access points. A
# do-not-touch net lets go of its pins only with that mark cleared. Its
# guides go too, since the router refuses a guide that reaches no pin
# (DRT-0218). On the routed partition with 20 nets stripped this took
# 146 s with 0 violations, and every held net came back as it was.
proc hold_routed_nets {block cells} {
  set held {}
  set freed 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set shapes [odb::dbWirePathItr]
    $shapes begin [$net getWire]
    set boxes {}
    set over_cell 0
    while {[$shapes getNextPath $path]} {
      while {[$shapes getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          lappend boxes [list $via $x $y]
          set layer [[$via getBottomLayer] getName]
        } else {
          lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          set layer [[$shape getTechLayer] getName]
        }
        if {!$over_cell && $layer in {M1 M2} && [$net getSigType] ne "CLOCK"} {
          foreach cell $cells {
            lassign $cell left bottom right top
            if {[$shape xMax] > $left && [$shape xMin] < $right && [$shape yMax] > $bottom && [$shape yMin] < $top} {
              set over_cell 1
              break
            }
          }
        }
      }
    }
    if {$over_cell} {
      odb::dbWire_destroy [$net getWire]
      incr freed
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
      odb::dbSBox_create $swire {*}$box NONE
    }
    set wire [$net getWire]
    $wire detach
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set pins [$net getITerms]
    foreach iterm $pins {
      $iterm disconnect
    }
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire $pins $kept]
  }
  utl::report "ECO: $freed routed nets over new or resized cells routed again"
  return $held
}

proc release_nets {held} {
  foreach entry $held {
    lassign $entry net wire pins kept
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm $pins {
      $iterm connect $net
    }
    $wire attach $net
    $net setDoNotTouch $kept
  }
}

# A held wire over a new or resized cell's pins cannot move, and on run
# top-s9f's ECO six M2 shorts of that kind stayed through 17 passes of
# several minutes each at 25 GB. So signal wires on M1 and M2 over those
# cells are routed again too, and the router stops at its first stubborn
# tiles pass. The router does not check corner spacing and end-of-line
# rules against the held wires: run release-1.0 had 121 such markers at
# sign-off, so the ECO stage changes nothing where sign-off's timing has
# no miss that it mends (flow/top_eco.tcl).
set eco_droute_end_iter 7
set cells {}
set channel [open [report_file ${stage}_changed_cells.txt]]
foreach name [split [string trim [read $channel]] "\n"] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "changed cell $name is not in the database"
  }
  set box [$inst getBBox]
  lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $channel
#
# The held wires cost sign-off's DRC where new or resized cells moved: run
# s17's sizing step (35 moved cells, 70 nets) left 35 corner and spacing
# markers on M2 to M4 beside held wires, which the router had reported
# clean. So where any cell moved or is new, every signal wire is destroyed
# and the whole top is routed again from its guides, as the route stage
# routes it, with every rule checked; a routed database whose ECO changed
# only thresholds keeps its wires.
if {$unrouted} {
  set rerouted_all 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted_all
  }
  utl::report "ECO: every signal wire destroyed ($rerouted_all nets), the top routed again from its guides"
  detailed_route -droute_end_iter $droute_end_iter -output_drc [report_file ${stage}_drc.rpt] -verbose 1
}
step_done detailed_route

set violations 0
if {[file exists [report_file ${stage}_drc.rpt]]} {
  set channel [open [report_file ${stage}_drc.rpt]]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
utl::report "Detailed route: $violations violations"
set channel [open [report_file ${stage}_violations.rpt] w]
puts $channel "detailed route violations $violations"
close $channel

# Fill and supply pins as in the finish stage
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
global_connect
check_placement -verbose
step_done fill

write_db $build_dir/$stage.odb.part
file rename -force $build_dir/$stage.odb.part $build_dir/$stage.odb
write_def $build_dir/$stage.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/$stage.v
report_cell_counts $stage
step_done views
