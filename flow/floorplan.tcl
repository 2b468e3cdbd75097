# Floorplan and macro placement

source flow/settings.tcl

# Read kit views and netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $macro_lib
read_verilog $flow_dir/1_synth.v
link_design $top_module

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Count cell and macro area, flops at their scan twin's size
array set twin $scan_twins
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area_um2 $master]}]
    if {$name eq $macro_master} {
      lappend macros $inst
    }
    continue
  }
  if {[info exists twin($name)]} {
    set master [$db findMaster $twin($name)]
  }
  set cell_area [expr {$cell_area + [master_area_um2 $master]}]
}
puts [format "floorplan: %d instances, cell area %.1f um2 (scan flops counted), macro area %.1f um2 in %d macros" \
  [llength [$block getInsts]] $cell_area $macro_area [llength $macros]]
# Keep the released outline
# The settings give the cell area that sized the released outline, since the netlist has changed since.
if {[info exists outline_cell_area]} {
  set cell_area $outline_cell_area
  puts [format "floorplan: core sized from the released cell area, %.1f um2" $cell_area]
}
if {[llength $macros] == 0} {
  error "floorplan: no $macro_master instance in the netlist"
}

# Group macros by thread and bank
set banks {}
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {g_thread\[(\d+)\]\.g_bank\[(\d+)\]\.u_bank\.(u_line|u_data_low|u_data_high)\.u_macro$} \
        $name -> thread bank field]} {
    error "floorplan: macro $name does not follow g_thread\[t\].g_bank\[b\].u_bank.FIELD.u_macro"
  }
  set bank_macro($thread,$bank,$field) $inst
  if {[lsearch -exact $banks [list $thread $bank]] < 0} {
    lappend banks [list $thread $bank]
  }
}
set banks [lsort -integer -index 0 [lsort -integer -index 1 $banks]]
set thread_count_seen [llength [lsort -unique [lmap entry $banks {lindex $entry 0}]]]
set banks_per_thread [expr {[llength $banks] / $thread_count_seen}]
foreach entry $banks {
  lassign $entry thread bank
  foreach field {u_line u_data_low u_data_high} {
    if {![info exists bank_macro($thread,$bank,$field)]} {
      error "floorplan: bank $thread.$bank has no $field macro"
    }
  }
}
set banks_per_column [expr {$macros_per_column / 3}]
set column_count [expr {([llength $banks] + $banks_per_column - 1) / $banks_per_column}]
puts "floorplan: $thread_count_seen threads, $banks_per_thread banks a thread, $column_count macro columns"

# Size a near-square core
set macro_master_obj [$db findMaster $macro_master]
set macro_width [expr {double([$macro_master_obj getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_obj getHeight]) / $dbu}]
set site_obj ""
foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL" && $found ne ""} {
    set site_obj $found
  }
}
if {$site_obj eq ""} {
  error "floorplan: no site $site in the LEFs"
}
set site_width [expr {double([$site_obj getWidth]) / $dbu}]
set row_height [expr {double([$site_obj getHeight]) / $dbu}]
set column_height [expr {$macros_per_column * $macro_height + ($macros_per_column - 1) * $macro_gap}]
set core_side [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]
set core_height_min [expr {$column_height + 2 * $macro_halo + 2 * $row_height}]
if {$core_side < $core_height_min} {
  puts "floorplan: core raised to [format %.1f $core_height_min] um to hold a macro column"
  set core_side $core_height_min
}
set row_count [expr {int(ceil($core_side / $row_height))}]
set site_count [expr {int(ceil($core_side / $site_width))}]
initialize_floorplan -site $site -rows $row_count -sites $site_count -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
align_tracks

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "floorplan: core %.3f x %.3f um, %d rows of %d sites, utilization %.1f%%" \
  $core_width $core_height $row_count $site_count \
  [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]

# Find the west strip cells
# The strip is sized for the cells between the macro pins and the first register on either side, those registers included.
proc cone_cells {start_iterms direction} {
  set found [dict create]
  set queue $start_iterms
  while {[llength $queue] > 0} {
    set iterm [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {$direction eq "in" && ![$other isOutputSignal]} {
        continue
      }
      if {$direction eq "out" && ![$other isInputSignal]} {
        continue
      }
      set inst [$other getInst]
      if {[dict exists $found $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set found $inst 1
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      foreach next [$inst getITerms] {
        if {($direction eq "in" && [$next isInputSignal]) || ($direction eq "out" && [$next isOutputSignal])} {
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $found]
}

set macro_inputs {}
set macro_outputs {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend macro_inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend macro_outputs $iterm
    }
  }
}
set west_cells [dict create]
foreach inst [concat [cone_cells $macro_inputs in] [cone_cells $macro_outputs out]] {
  dict set west_cells $inst 1
}
set west_area 0.0
foreach inst [dict keys $west_cells] {
  set name [[$inst getMaster] getName]
  set master [$inst getMaster]
  if {[info exists twin($name)]} {
    set master [$db findMaster $twin($name)]
  }
  set west_area [expr {$west_area + [master_area_um2 $master]}]
}

# Size the channels for pin escape and hold buffers
# Keep the released west strip, and with it the macro columns
if {[info exists outline_west_area]} {
  set west_area $outline_west_area
  puts [format "floorplan: west strip sized from the released strip, %.1f um2" $west_area]
}
set buffer_area [master_area_um2 [$db findMaster BUFx2_ASAP7_75t_R]]
set inputs_per_macro 0
foreach mterm [$macro_master_obj getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![string match wmask* [$mterm getName]]} {
    incr inputs_per_macro
  }
}
set hold_area [expr {$hold_buffers_per_input * $inputs_per_macro * $buffer_area * $macros_per_column}]
set channel_width [expr {max($channel_min_width, $hold_area / $west_strip_density / $column_height + 2 * $macro_halo)}]
set west_width [expr {$west_area / $west_strip_density / $core_height}]
puts [format "floorplan: west strip %.1f um2 of cells over %.2f um, channels %.2f um (%.0f um2 of hold buffers a column)" \
  $west_area $west_width $channel_width $hold_area]

# Find the track grids that the macro pins must meet
# Every signal pin of the register file is a small M4 square on its west edge. The router reaches such a pin only
# along an M4 track, so each macro sits where its pin centres fall on M4 tracks, and on an M5 track in x for access
# from above.
proc track_grid {layer_name direction} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL" || $grid eq ""} {
    error "floorplan: no track grid on $layer_name"
  }
  set tracks [expr {$direction eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  if {[llength $tracks] < 3} {
    error "floorplan: too few $direction tracks on $layer_name"
  }
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  foreach first [lrange $tracks 0 end-1] second [lrange $tracks 1 end] {
    if {$second - $first != $pitch} {
      error "floorplan: $direction tracks on $layer_name are not evenly spaced ($first, $second)"
    }
  }
  return [list [lindex $tracks 0] $pitch]
}
lassign [track_grid M4 y] m4_origin m4_pitch
lassign [track_grid M5 x] m5_origin m5_pitch
puts "floorplan: M4 tracks at y = $m4_origin + ${m4_pitch}k, M5 tracks at x = $m5_origin + ${m5_pitch}k (dbu)"

# Read the pin offsets of the macro
set pin_offsets_y {}
set pin_offsets_x {}
foreach mterm [$macro_master_obj getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M4"} {
        error "floorplan: pin [$mterm getName] of $macro_master is not on M4"
      }
      lappend pin_offsets_y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend pin_offsets_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set residues_y [lsort -unique [lmap offset $pin_offsets_y {expr {$offset % $m4_pitch}}]]
set residues_x [lsort -unique [lmap offset $pin_offsets_x {expr {$offset % $m5_pitch}}]]
if {[llength $residues_y] != 1 || [llength $residues_x] != 1} {
  error "floorplan: the pins of $macro_master do not share one M4 track phase ($residues_y) and M5 phase ($residues_x)"
}
set macro_phase_y [expr {($m4_origin - $residues_y) % $m4_pitch}]
set macro_phase_x [expr {($m5_origin - $residues_x) % $m5_pitch}]
puts "floorplan: [llength $pin_offsets_y] signal pin shapes, macro origin at y = $macro_phase_y and x = $macro_phase_x mod the track pitch"

# Round a position up onto the macro's track phase
proc on_track {value_um phase pitch} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set value [expr {round($value_um * $dbu)}]
  set steps [expr {int(ceil(double($value - $phase) / $pitch))}]
  return [expr {$phase + $steps * $pitch}]
}

# Place the macro columns east of the west strip
# Each column holds the same bank of both threads, thread 0 above thread 1, so every column serves both slices alike.
# The column and macro pitches are whole track pitches, so a macro keeps its track phase whatever its slot. Rounding
# is always upward, so channels and gaps never shrink below their sizes.
proc snap {value pitch origin} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}
set column_pitch [expr {int(ceil(($channel_width + $macro_width) * $dbu / $m5_pitch)) * $m5_pitch}]
set macro_pitch [expr {int(ceil(($macro_height + $macro_gap) * $dbu / $m4_pitch)) * $m4_pitch}]
set column_height_placed [expr {double(($macros_per_column - 1) * $macro_pitch) / $dbu + $macro_height}]
set column_y0 [on_track [expr {$core_y0 + ($core_height - $column_height_placed) / 2.0}] $macro_phase_y $m4_pitch]
set macro_x0 [snap [expr {$core_x0 + $west_width}] $site_width $core_x0]
set first_macro_x [on_track [expr {$macro_x0 + double($column_pitch) / $dbu - $macro_width}] $macro_phase_x $m5_pitch]
puts [format "floorplan: column pitch %.3f um, macro pitch %.3f um, channel %.3f um, gap %.3f um" \
  [expr {double($column_pitch) / $dbu}] [expr {double($macro_pitch) / $dbu}] \
  [expr {double($first_macro_x) / $dbu - $macro_x0}] [expr {double($macro_pitch) / $dbu - $macro_height}]]
for {set column 0} {$column < $column_count} {incr column} {
  set macro_x [expr {$first_macro_x + $column * $column_pitch}]
  set slot 0
  for {set index 0} {$index < $banks_per_column} {incr index} {
    set position [expr {$index * $column_count + $column}]
    if {$position >= [llength $banks]} {
      continue
    }
    lassign [lindex $banks $position] thread bank
    foreach field {u_line u_data_low u_data_high} {
      set inst $bank_macro($thread,$bank,$field)
      set level [expr {$macros_per_column - 1 - $slot}]
      set macro_y [expr {$column_y0 + $level * $macro_pitch}]
      place_macro -macro_name [$inst getName] -location [list [expr {double($macro_x) / $dbu}] \
        [expr {double($macro_y) / $dbu}]] -orientation R0 -exact
      $inst setPlacementStatus FIRM
      incr slot
    }
  }
}
set macro_x1 [expr {double($macro_x) / $dbu + $macro_width + $macro_halo}]

# Check that every macro signal pin lies on its tracks
set off_track 0
foreach inst $macros {
  lassign [$inst getLocation] x y
  if {($y - $macro_phase_y) % $m4_pitch != 0 || ($x - $macro_phase_x) % $m5_pitch != 0} {
    puts "floorplan: [$inst getName] at ($x, $y) is off the track grid"
    incr off_track
  }
}
if {$off_track > 0} {
  error "floorplan: $off_track macros off the track grid"
}
puts "floorplan: [llength $macros] macros placed with every signal pin on an M4 track"

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report the regions that the floorplan check holds to the density cap
# Partial placement blockages that together cover the core leave the resizer with no buffer to choose,
# so the cap is kept by the placer's density target instead.
set south_y [snap [expr {$core_y0 + $south_band_fraction * $core_height}] $row_height $core_y0]
set slice_x [expr {($macro_x1 + $core_x1) / 2.0}]
set regions [list \
  west    [list $core_x0 $core_y0 $macro_x0 $core_y1] \
  macros  [list $macro_x0 $core_y0 $macro_x1 $core_y1] \
  south   [list $macro_x1 $core_y0 $core_x1 $south_y] \
  thread0 [list $macro_x1 $south_y $slice_x $core_y1] \
  thread1 [list $slice_x $south_y $core_x1 $core_y1]]
foreach {region box} $regions {
  puts [format "floorplan: region %-8s %8.2f %8.2f %8.2f %8.2f" $region {*}$box]
}

write_db $flow_dir/2_1_floorplan.odb
write_def $flow_dir/2_1_floorplan.def
