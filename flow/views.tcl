# Hand-off views

source flow/settings.tcl
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views"}]
file mkdir $view_dir
set step $::env(VIEW_STEP)
if {$step ni {layout liberty constraints}} {
  error "views: unknown step '$step' (layout, liberty or constraints)"
}

# The kit's rules hold a single extraction model, which serves every corner
set extraction_corner nominal
set spef_file $view_dir/${top_module}_$extraction_corner.spef

read_db $flow_dir/6_final.odb

proc read_corner_libraries {tag} {
  global lib_dir macro_lib
  foreach vt {RVT LVT} {
    foreach lib [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty $lib
    }
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_SLVT_${tag}_nldm_220122.lib.gz
  read_liberty $macro_lib
}

if {$step eq "layout"} {
  # Extract and write the corner-free views
  define_process_corner -ext_model_index 0 $extraction_corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  write_verilog $view_dir/${top_module}.v

  # Write the abstract with its origin at the die's lower left corner
  # The floorplan's die starts off the origin, and the abstract writer sizes the macro from (0, 0), which leaves the
  # west and south pins short of the outline. The shapes are moved onto the die, and the Makefile moves the GDS by the
  # same offset.
  set lef_file $view_dir/${top_module}.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_x [$die xMin]
  set die_y [$die yMin]
  proc shift_microns {value offset dbu} {
    expr {(round($value * $dbu) - $offset) / double($dbu)}
  }
  set handle [open $lef_file]
  set lines [split [read $handle] \n]
  close $handle
  set moved {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set indent [string range $line 0 [expr {[string length $line] - [string length [string trimleft $line]] - 1}]]
    switch -- [lindex $words 0] {
      SIZE {
        set line [format "%sSIZE %s BY %s ;" $indent \
          [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
      }
      RECT - POLYGON {
        set points {}
        foreach {x y} [lrange $words 1 end-1] {
          lappend points [shift_microns $x $die_x $dbu] [shift_microns $y $die_y $dbu]
        }
        set line "$indent[lindex $words 0] [join $points { }] ;"
      }
    }
    lappend moved $line
  }
  set handle [open $lef_file w]
  puts -nonewline $handle [join $moved \n]
  close $handle
  puts [format "views: abstract moved by (%.3f, %.3f) um onto the die" \
    [expr {-$die_x / double($dbu)}] [expr {-$die_y / double($dbu)}]]

} elseif {$step eq "liberty"} {
  # Read one corner
  # Each corner is written in a session of its own, because with several corners loaded the fast view took the slow
  # corner's clock-to-output.
  set tag [dict get {slow SS typical TT fast FF} $::env(VIEW_CORNER)]
  read_corner_libraries $tag
  read_spef $spef_file

  # Read the functional constraints without port drivers
  # The parent brings its own drivers, and OpenROAD's model writer adds the clock port's driving cell to every arc.
  # The constraints have no switch for their drivers, so set_driving_cell does nothing while they are read. Every
  # other line, set_load included, is read as sign-off reads it.
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  rename set_driving_cell views_set_driving_cell
  proc set_driving_cell {args} {
    puts "views: set_driving_cell left out"
  }
  read_sdc $sdc_file
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]

  # Write the timing model
  write_timing_model -library_name ${top_module}_$tag $view_dir/${top_module}_$tag.lib

} else {
  # Read the slow corner and the constraints of one mode, as sign-off reads them
  set tag SS
  read_corner_libraries $tag
  read_spef $spef_file
  set mode $::env(VIEW_MODE)
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $view_dir/${top_module}_$mode.sdc

  # Report every port's worst path in the functional mode, for the check of the timing model
  if {$mode eq "func"} {
    set report_file $report_dir/7_views_ports_$tag.json
    set report [open $report_file w]
    # Slack orders an output's paths by their clock reconvergence as well, so several are kept for the latest arrival.
    foreach {group direction option count} {inputs input -from 1 outputs output -to 10} {
      puts $report [expr {$group eq "inputs" ? "\{\"inputs\": \[" : "\], \"outputs\": \["}]
      set separator ""
      foreach port [get_ports -filter "direction == $direction"] {
        sta::with_output_to_variable text {
          report_checks $option $port -path_delay max -group_path_count $count -endpoint_path_count $count -format json
        }
        puts $report $separator$text
        set separator ","
      }
    }
    # The JSON report gives times to four significant figures, so a port whose external delay puts its arrival near
    # 5 ns (rp_clk's inputs) reads to 1 ps only. The worst path of each input is written again from the timer's own
    # figures, in the time unit of the libraries (ps), and the check takes its arrivals from there.
    puts $report "\], \"input_arrivals\": \{"
    set separator ""
    foreach port [get_ports -filter "direction == input"] {
      set name [get_full_name $port]
      set ends [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        continue
      }
      set points [get_property [lindex $ends 0] points]
      set figures {}
      foreach point [list [lindex $points 0] [lindex $points end]] {
        set pin [string map {\\ \\\\ \" \\\"} [get_full_name [get_property $point pin]]]
        lappend figures "\"$pin\": [get_property $point arrival]"
      }
      set escaped [string map {\\ \\\\ \" \\\"} $name]
      puts $report "$separator\"$escaped\": \{[join $figures {, }]\}"
      set separator ","
    }
    puts $report "\}\}"
    close $report
    report_clock_latency -digits 2 > $report_dir/7_views_latency_$tag.rpt
    puts "views: wrote $report_file"
  }
}
