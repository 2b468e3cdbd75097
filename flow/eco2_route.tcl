# ECO 2: routing of the changed nets, every other wire held

source flow/settings.tcl

# Read the edited layout into a scratch design
# Every wire that the edit does not name becomes a special wire of its net, which the router takes as a fixed
# obstacle, so that no other net moves. The scratch design is read from the DEF, because the router stops on a
# database with special wires made from its own routes.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $flow_dir/6_1_eco2_edit.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco2_route: no net $name"
  }
  return $net
}

proc find_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "eco2_route: no pin $inst_name/$pin"
  }
  return [$inst findITerm $pin]
}

# Nets to route
set routed [dict create]
set file [open $report_dir/eco2_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  dict set routed $name 1
}
close $file

# Taps: each kept net's new loads form a net of their own here, routed to a pin laid over one segment of the
# kept net's wire on M2 to M4, the nearest to them. That segment leaves the held wiring, so that the new wire ends on
# exactly the old metal. The pin touches the vias at the segment's ends, two fixed shapes that the router reports as
# shorts between the kept net and its tap, and that are one net once the wiring is joined again.
set taps [dict create]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set file [open $report_dir/eco2_taps.txt]
foreach line [split [string trim [read $file]] \n] {
  if {[string match #* $line]} {
    continue
  }
  lassign $line name loads
  set net [find_net $name]
  set tap_net [odb::dbNet_create $block eco2_tap_$name]
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set iterm [find_iterm {*}$load]
    $iterm disconnect
    $iterm connect $tap_net
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set load_x [expr {$sum_x / [llength $loads]}]
  set load_y [expr {$sum_y / [llength $loads]}]

  # Nearest segment of at least 0.1 um on M2 to M4
  set best ""
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer ni {M2 M3 M4}} {
      continue
    }
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    if {max($x2 - $x1, $y2 - $y1) < 0.1 * $dbu} {
      continue
    }
    set near_x [expr {max($x1, min($x2, $load_x))}]
    set near_y [expr {max($y1, min($y2, $load_y))}]
    set gap [expr {hypot($near_x - $load_x, $near_y - $load_y)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $layer $x1 $y1 $x2 $y2]
    }
  }
  if {$best eq ""} {
    error "eco2_route: net $name has no segment on M2 to M4 to join"
  }
  lassign $best gap layer x1 y1 x2 y2
  set terminal [odb::dbBTerm_create $tap_net eco2_tap_$name]
  $terminal setIoType INPUT
  set pin [odb::dbBPin_create $terminal]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
  $pin setPlacementStatus FIRM
  dict set taps $name [list $layer $x1 $y1 $x2 $y2]
  dict unset routed $name
  puts [format "eco2_route: net %s joined on %s (%d %d) (%d %d), %.1f um from its new loads" $name $layer \
    $x1 $y1 $x2 $y2 [expr {$gap / $dbu}]]
}
close $file
set file [open $report_dir/eco2_joins.txt w]
puts $file "# net layer x1 y1 x2 y2 of the segment that each kept net is joined on"
dict for {name join} $taps {
  puts $file "$name $join"
}
close $file
puts "eco2_route: [dict size $routed] nets routed whole, [dict size $taps] kept nets joined by taps"

# Hold every other wire as special wiring
set held_nets 0
set held_shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "eco2_route: net [$net getName] has a via that is not the library's"
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      set rect [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[dict exists $taps [$net getName]] && [dict get $taps [$net getName]] eq $rect} {
        continue
      }
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held_nets
}
puts "eco2_route: $held_nets nets held with $held_shapes shapes"

# Route on M2 to M4
set_routing_layers -signal M2-M4 -clock $clock_layers
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $report_dir/eco2_drc.rpt -verbose 1
# Count what is left
# The joins leave shorts and end-of-line faults between each kept net and its tap, which are one net in the layout,
# so the layout is judged by the check of the joined wiring in the finishing step.
puts "eco2_route: drc_markers [detailed_route_num_drvs], joins included"
write_def $flow_dir/6_2_eco2_route.def
