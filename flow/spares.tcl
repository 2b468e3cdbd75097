# Spare cells

# The placement stage sources this file after global placement, with the block loaded.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Collect the areas that take no cluster
# A cluster keeps its clearance from every macro halo and from the bands along each edge where the port buffers
# stand, over the span of that edge's pins.
set keep_out {}
set clearance [expr {round(($macro_halo + $spare_clearance) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend keep_out [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
set strip [expr {round(($spare_strip_depth + $spare_clearance) * $dbu)}]
set margin [expr {round($spare_clearance * $dbu)}]
set edge_spans [dict create]
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL"} {
    continue
  }
  foreach pin [$port getBPins] {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list west [expr {$x - $core_x0}] east [expr {$core_x1 - $x}] south [expr {$y - $core_y0}] \
      north [expr {$core_y1 - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    set along [expr {$edge in {west east} ? $y : $x}]
    if {[dict exists $edge_spans $edge]} {
      lassign [dict get $edge_spans $edge] low high
      dict set edge_spans $edge [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
    } else {
      dict set edge_spans $edge [list $along $along]
    }
  }
}
dict for {edge span} $edge_spans {
  lassign $span low high
  set low [expr {$low - $margin}]
  set high [expr {$high + $margin}]
  switch $edge {
    west  {lappend keep_out [list $core_x0 $low [expr {$core_x0 + $strip}] $high]}
    east  {lappend keep_out [list [expr {$core_x1 - $strip}] $low $core_x1 $high]}
    south {lappend keep_out [list $low $core_y0 $high [expr {$core_y0 + $strip}]]}
    north {lappend keep_out [list $low [expr {$core_y1 - $strip}] $high $core_y1]}
  }
  puts [format "spares: %s pin strip from %.2f to %.2f um" $edge [expr {double($low) / $dbu}] \
    [expr {double($high) / $dbu}]]
}

# Size one cluster
set tie_master [$db findMaster $spare_tie]
set cluster_cells {}
foreach {master count} $spare_cluster {
  set master_db [$db findMaster $master]
  if {$master_db eq "NULL"} {
    error "spares: no master $master"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_cells $master_db
  }
}
set ties_per_cluster [expr {int(ceil(double([llength $cluster_cells]) / $spare_cells_per_tie))}]
set cell_widths {}
for {set tie 0} {$tie < $ties_per_cluster} {incr tie} {
  lappend cell_widths [$tie_master getWidth]
}
foreach master $cluster_cells {
  lappend cell_widths [$master getWidth]
}

# Count the rows that a row width needs, as the cells are laid out below
proc packed_rows {widths row_width} {
  set rows 1
  set cursor 0
  foreach width $widths {
    if {$cursor + $width > $row_width && $cursor > 0} {
      incr rows
      set cursor 0
    }
    incr cursor $width
  }
  return $rows
}

# Shapes of a cluster, widest first
# A cluster takes the nearest free place in any shape, the widest on a tie, so that a narrow one can stand in a
# channel between macro columns.
set shapes {}
foreach row_width $spare_row_widths {
  set width [expr {round($row_width * $dbu)}]
  set rows [packed_rows $cell_widths $width]
  lappend shapes [list $width $rows]
  puts [format "spares: cluster shape %.2f um wide in %d rows" $row_width $rows]
}

proc blocked {x y half_width half_height} {
  foreach box $::keep_out {
    lassign $box x0 y0 x1 y1
    if {$x + $half_width > $x0 && $x - $half_width < $x1 && $y + $half_height > $y0 && $y - $half_height < $y1} {
      return 1
    }
  }
  return [expr {$x - $half_width < $::core_x0 || $x + $half_width > $::core_x1 \
    || $y - $half_height < $::core_y0 || $y + $half_height > $::core_y1}]
}

# Lay the grid over the core
# Each axis gets as many clusters as keep their pitch within the plan's, spread evenly so that the outer ones stand
# half a pitch inside the core. A cluster whose place is blocked goes to the nearest free place within half a pitch.
set columns [expr {int(ceil(double($core_x1 - $core_x0) / round($spare_pitch * $dbu)))}]
set rows [expr {int(ceil(double($core_y1 - $core_y0) / round($spare_pitch * $dbu)))}]
set pitch_x [expr {double($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {double($core_y1 - $core_y0) / $rows}]
set step [expr {round($spare_search_step * $dbu)}]
set reach [expr {int(min($pitch_x, $pitch_y) / 2)}]
set centres {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round($core_x0 + ($column + 0.5) * $pitch_x)}]
    set y [expr {round($core_y0 + ($row + 0.5) * $pitch_y)}]
    set best {}
    foreach shape $shapes {
      lassign $shape width shape_rows
      set half_width [expr {$width / 2}]
      set half_height [expr {$shape_rows * $row_height / 2}]
      for {set dy -$reach} {$dy <= $reach} {incr dy $step} {
        for {set dx -$reach} {$dx <= $reach} {incr dx $step} {
          set span [expr {abs($dx) + abs($dy)}]
          if {$span > $reach || ($best ne {} && $span >= [lindex $best 0])} {
            continue
          }
          if {![blocked [expr {$x + $dx}] [expr {$y + $dy}] $half_width $half_height]} {
            set best [list $span [expr {$x + $dx}] [expr {$y + $dy}] $width $shape_rows]
          }
        }
      }
    }
    if {$best eq {}} {
      puts [format "spares: grid point %d,%d at (%.2f, %.2f) um has no free place within half a pitch" \
        $row $column [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      continue
    }
    lappend centres [list $row $column {*}[lrange $best 1 end]]
  }
}
puts [format "spares: %d by %d grid, pitch %.2f x %.2f um, %d clusters of %d cells and %d ties" \
  $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [llength $centres] [llength $cluster_cells] \
  $ties_per_cluster]

# Create and place the clusters
# Every input is tied low through the cluster's tie cells and every output is left open. The flops take the
# ungated clock, so that a fix finds them on the tree; they stay free until the tree is built, because the tree
# builder stops on a dont_touch flop.
set clock_net [$block findNet $spare_clock]
if {$clock_net eq "NULL"} {
  error "spares: no net $spare_clock"
}
set cluster_count 0
set cell_count 0
foreach centre $centres {
  lassign $centre row column x y width shape_rows
  set prefix [format "spare_r%dc%d" $row $column]
  set x0 [expr {$core_x0 + (($x - $width / 2 - $core_x0) / $site_width) * $site_width}]
  set y0 [expr {$core_y0 + (($y - $shape_rows * $row_height / 2 - $core_y0) / $row_height) * $row_height}]
  set ties {}
  for {set tie 0} {$tie < $ties_per_cluster} {incr tie} {
    set inst [odb::dbInst_create $block $tie_master ${prefix}_tie$tie]
    set net [odb::dbNet_create $block ${prefix}_low$tie]
    foreach mterm [$tie_master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        [$inst findITerm [$mterm getName]] connect $net
      }
    }
    $inst setDoNotTouch 1
    lappend ties $inst $net
  }
  set placed [list {*}[lmap {inst net} $ties {set inst}]]
  set index 0
  foreach master $cluster_cells {
    set kind [string tolower [lindex [split [$master getName] _] 0]]
    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
    set tie_net [lindex $ties [expr {2 * ($index / $spare_cells_per_tie) + 1}]]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        [$inst findITerm CLK] connect $clock_net
      } else {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    if {![string match SDF* [$master getName]]} {
      $inst setDoNotTouch 1
    }
    lappend placed $inst
    incr index
  }
  foreach {inst net} $ties {
    $net setDoNotTouch 1
  }

  # Lay the cells out in rows around the centre
  set cursor $x0
  set line 0
  foreach inst $placed {
    set cell_width [[$inst getMaster] getWidth]
    if {$cursor + $cell_width > $x0 + $width && $cursor > $x0} {
      set cursor $x0
      incr line
    }
    $inst setOrient [expr {(($y0 - $core_y0) / $row_height + $line) % 2 ? "MX" : "R0"}]
    $inst setLocation $cursor [expr {$y0 + $line * $row_height}]
    $inst setPlacementStatus PLACED
    incr cursor $cell_width
  }
  incr cluster_count
  incr cell_count [llength $placed]
}
global_connect
puts "spares: $cluster_count clusters, $cell_count cells"
