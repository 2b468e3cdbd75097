# Scan chain stitching

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Name the one clock that reaches a flop, as the timer sees it through the clock gates
proc clock_source {iterm} {
  set clocks [get_property [sta::db_to_sta_pin $iterm] clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [get_name [lindex $clocks 0]]
}

proc data_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return $inst
    }
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in a serpentine over rows of the given height
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

# Hand a scan output port from its tie cell to the chain
proc connect_scan_out {block name net} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect
    if {[llength [$old_net getBTerms]] == 0} {
      set loads 0
      set drivers {}
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach inst $drivers {
          if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
          }
        }
        odb::dbNet_destroy $old_net
      }
    }
  }
  $port connect $net
}

proc stitch_scan_chains {chain_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Sort scan flops by clock domain
  set domains [dict create]
  set unknown {}
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lappend flops $inst
    set clock [clock_source [$inst findITerm CLK]]
    if {[lsearch -exact $::scan_clocks $clock] < 0} {
      lappend unknown "[$inst getName] ($clock)"
      continue
    }
    dict lappend domains $clock $inst
    set flop_clock($inst) $clock
  }
  if {[llength $unknown] > 0} {
    error "scan_stitch: [llength $unknown] scan flops have no known clock, first [lindex $unknown 0]"
  }

  # Mark synchronizer first stages
  set first_stages [dict create]
  foreach inst $flops {
    set source [data_source [$inst findITerm D]]
    if {$source ne "" && [info exists flop_clock($source)] && $flop_clock($source) ne $flop_clock($inst)} {
      dict set first_stages $inst 1
    }
  }
  puts "scan_stitch: [llength $flops] scan flops, [dict size $first_stages] synchronizer first stages"

  set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  # Share the chains between the domains
  # The slow register-port domain gets one chain of its own and the core clock the rest.
  set chains {}
  set core_chains [expr {$::scan_chain_count - ([dict size $domains] - 1)}]
  foreach clock $::scan_clocks {
    if {![dict exists $domains $clock]} {
      continue
    }
    set members [dict get $domains $clock]
    set count [expr {$clock eq "clk" ? $core_chains : 1}]
    set by_x {}
    foreach inst $members {
      lappend by_x [list [lindex [inst_center $inst] 0] $inst]
    }
    set by_x [lmap entry [lsort -integer -index 0 $by_x] {lindex $entry 1}]
    set total [llength $by_x]
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$part * $total / $count}]
      set last [expr {($part + 1) * $total / $count - 1}]
      lappend chains [list $clock [serpentine [lrange $by_x $first $last] $band]]
    }
  }
  if {[llength $chains] != $::scan_chain_count} {
    error "scan_stitch: [llength $chains] chains made, $::scan_chain_count wanted"
  }

  # Stitch each chain and write the order
  set out [open $chain_file w]
  puts $out "# Scan chains written by flow/scan_stitch.tcl, scan_in side first"
  puts $out "# Every scan flop inverts its scan data (SI to QN)"
  set index 0
  foreach chain $chains {
    lassign $chain clock members
    # Keep a synchronizer first stage off the end of the chain
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [dict exists $first_stages [lindex $members $end]]} {
      incr end -1
    }
    if {$end < [llength $members] - 1} {
      set moved [lindex $members $end]
      set members [lreplace $members $end $end]
      lappend members $moved
    }
    set net [port_net $block "scan_in\[$index\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }
    connect_scan_out $block "scan_out\[$index\]" $net
    puts $out "chain $index clock $clock scan_in scan_in\[$index\] scan_out scan_out\[$index\] length [llength $members]"
    foreach inst $members {
      puts $out "  [string map {\\ {}} [$inst getName]]"
    }
    puts "scan_stitch: chain $index on $clock, [llength $members] flops"
    incr index
  }
  close $out
}
