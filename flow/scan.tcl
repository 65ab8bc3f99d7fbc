# Scan insertion on the database: flop swap and chain stitching by location

# The kit's scan flop has QN only, like DFFHQN, so D, CLK and QN carry over
# unchanged and every chain inverts at each stage.
proc scan_swap_flops {scan_enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(\w+)$} $master_name -> tag]} continue
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$tag]
    if {$scan_master eq "NULL"} {
      error "no scan flop for $master_name"
    }

    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan_swap"]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }

  set left {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[$inst isBlock] || [$inst getMaster] eq "NULL"} continue
    if {[regexp {^DFF|^DHL|^DLL} $master_name]} {
      lappend left "[$inst getName] ($master_name)"
    }
  }
  if {[llength $left]} {
    error "flops without a scan twin remain: [lrange $left 0 9]"
  }
  utl::report "Scan swap: $swapped flops now $::scan_flop_cell"
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops are cut into vertical strips of equal count, west to east, one a
# chain, so chain c starts and ends near its pins scan_in[c] and scan_out[c].
# Each chain climbs the west half of its strip and comes down the east half.
proc scan_stitch_chains {chain_count chain_limit} {
  set block [ord::get_db_block]

  set placed {}
  foreach inst [scan_flops] {
    lassign [inst_center $inst] x y
    lappend placed [list $inst $x $y]
  }
  set total [llength $placed]
  if {$total > $chain_count * $chain_limit} {
    error "$total scan flops do not fit $chain_count chains of $chain_limit"
  }
  set placed [lsort -integer -index 1 $placed]

  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip [lrange $placed $first $last]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order [concat $up $down]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan ports of chain $chain are missing"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }

    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $previous
      }
    }

    # The port's own net only held a constant from the RTL
    $scan_out disconnect
    $scan_out connect $previous
    lappend lengths [llength $order]
  }

  utl::report "Scan stitch: $total flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
  return $lengths
}

# Each chain's flops in order from scan_in to scan_out, traced through SI
# and through any buffers or inverters that repair put on the way
proc scan_next_flop {net seen_cells} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} [$master getName]] && ![dict exists $seen_cells [$inst getName]]} {
        dict set seen_cells [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return "NULL"
}

proc scan_trace_chains {chain_count} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set seen [dict create]
    while {$net ne "NULL"} {
      set next [scan_next_flop $net [dict create]]
      if {$next eq "NULL"} break
      if {[dict exists $seen [$next getName]]} {
        error "chain $chain loops at [$next getName]"
      }
      dict set seen [$next getName] 1
      lappend members $next
      set net [[$next findITerm QN] getNet]
    }
    lappend chains $members
  }
  return $chains
}
