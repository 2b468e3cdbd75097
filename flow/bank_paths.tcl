# Bank paths to the west and south pins

source flow/settings.tcl

# Load the slow corner alone
foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $macro_lib
read_db $flow_dir/6_final.odb
set spef_file $flow_dir/6_final.spef
if {![file exists $spef_file]} {
  error "bank_paths: $spef_file is missing, so the final layout's wires can't be timed"
}
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Find each bank's macros and their place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set banks {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {g_thread\[(\d+)\]\.g_bank\[(\d+)\]\.u_bank\.(u_line|u_data_low|u_data_high)\.u_macro$} \
        $name -> thread bank field]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend macro_names "$thread $bank" [$inst getName]
  dict lappend macro_x "$thread $bank" [expr {double([$box xMin]) / $dbu - $core_x0}]
  dict lappend macro_y "$thread $bank" [expr {double([$box yMin]) / $dbu - $core_y0}]
  if {"$thread $bank" ni $banks} {
    lappend banks "$thread $bank"
  }
}
if {[llength $banks] == 0} {
  error "bank_paths: no register-file macro found"
}
set banks [lsort -integer -index 1 [lsort -integer -index 0 $banks]]
set farthest [dict create]

# Walk back from each pin group, one register stage at a time, until every bank is reached
# Stage 1 holds the registers that drive the pins, stage 2 those that feed stage 1, and so on. A bank joins at the
# first stage whose registers its macros feed.
proc stage_registers {sinks} {
  set starts [get_fanin -to $sinks -startpoints_only -flat]
  set cells {}
  foreach pin $starts {
    if {[get_property $pin is_port]} {
      continue
    }
    lappend cells [get_cells -of_objects $pin]
  }
  return [lsort -unique $cells]
}

proc worst_path {from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  return [lindex $paths 0]
}

set max_stages 4
set report_file $report_dir/6_final_bank_paths.rpt
set out [open $report_file w]
puts $out "worst setup path from each bank's register files toward a pin group, slow corner, slack in ps"
puts $out "stage k: registers first found k register stages back from the pins (stage 1 drives them)"
set full_reports {}
foreach {group patterns} {west_reread {rrq_*} south_clear {cl0_* cl1_*}} {
  set sinks [get_ports $patterns]
  set stages {}
  set banks_left $banks
  set stage 0
  set seen [dict create]
  while {[llength $banks_left] > 0 && $stage < $max_stages} {
    incr stage
    set registers [stage_registers $sinks]
    set macro_cells {}
    set plain {}
    foreach cell $registers {
      if {[dict exists $seen [get_full_name $cell]]} {
        continue
      }
      dict set seen [get_full_name $cell] 1
      if {[get_property [get_lib_cells -of_objects $cell] is_memory] || [string match *u_macro [get_full_name $cell]]} {
        lappend macro_cells $cell
      } else {
        lappend plain $cell
      }
    }
    set macro_names_seen [lmap cell $macro_cells {get_full_name $cell}]
    puts $out [format "\n%s stage %d: %d registers, %d register-file macros" $group $stage [llength $plain] \
      [llength $macro_cells]]

    # Time the stage from its registers to the sinks
    if {[llength $plain] > 0} {
      set path [worst_path $plain $sinks]
      if {$path ne ""} {
        puts $out [format "  registers of stage %d to stage %d: slack %.1f at %s" $stage [expr {$stage - 1}] \
          [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      }
    }

    # Time each bank that joins here
    set still_left {}
    foreach entry $banks_left {
      lassign $entry thread bank
      set mine [lmap name [dict get $macro_names $entry] {string map {\\ ""} $name}]
      set found 0
      foreach name $macro_names_seen {
        if {[string map {\\ ""} $name] in $mine} {
          set found 1
        }
      }
      if {!$found} {
        lappend still_left $entry
        continue
      }
      set path [worst_path [get_cells [dict get $macro_names $entry]] $sinks]
      set west [tcl::mathfunc::min {*}[dict get $macro_x $entry]]
      set south [tcl::mathfunc::min {*}[dict get $macro_y $entry]]
      if {$path eq ""} {
        puts $out [format "  thread %s bank %s (%.1f um east, %.1f um north): no timed path" $thread $bank $west $south]
        continue
      }
      puts $out [format "  thread %s bank %s (%.1f um east, %.1f um north): slack %.1f at %s" $thread $bank $west \
        $south [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      set distance [expr {$group eq "west_reread" ? $west + $south / 1000.0 : $south + $west / 1000.0}]
      if {![dict exists $farthest $group] || $distance > [lindex [dict get $farthest $group] 0]} {
        dict set farthest $group [list $distance $entry $sinks]
      }
    }
    set banks_left $still_left
    if {[llength $plain] == 0} {
      break
    }
    set sinks [get_pins -of_objects $plain -filter "direction == input"]
  }
  foreach entry $banks_left {
    puts $out "  thread [lindex $entry 0] bank [lindex $entry 1]: not reached within $max_stages stages"
  }
}

# Report the farthest bank's paths in full
foreach group {west_reread south_clear} {
  if {![dict exists $farthest $group]} {
    puts $out "\n$group: no bank reaches these pins"
    continue
  }
  lassign [dict get $farthest $group] distance entry sinks
  lassign $entry thread bank
  puts $out "\n$group: the farthest bank, thread $thread bank $bank, in full"
  close $out
  report_checks -from [get_cells [dict get $macro_names $entry]] -to $sinks -path_delay max \
    -fields {capacitance slew fanout} -digits 1 >> $report_file
  set out [open $report_file a]
}
close $out
puts "bank_paths: wrote $report_file"
