# Setup of a routed database under the 1,000 MHz grade's constraints, failing endpoints by class
#
# Reads the final database, netlist parasitics and constraints named by GRADE_TIMING_DIR (the flow folder of the
# layout) and GRADE_TIMING_SDC, loads the slow corner alone, as sign-off times one corner a session, and sorts every
# endpoint's worst setup path in functional mode into a class: internal, each port edge in and out, register file
# read and write, and clock gate enables. Writes grade_timing_classes.rpt (endpoints, failing endpoints and worst
# slack of each class), grade_timing_paths.rpt (the worst path of each class) and grade_timing_endpoints.tsv (every
# failing endpoint) into GRADE_TIMING_OUT.

source flow/settings.tcl
foreach name {GRADE_TIMING_DIR GRADE_TIMING_SDC GRADE_TIMING_OUT} {
  if {![info exists ::env($name)]} {
    error "grade_timing: $name is not set"
  }
}
set layout_dir $::env(GRADE_TIMING_DIR)
set grade_sdc $::env(GRADE_TIMING_SDC)
set out_dir $::env(GRADE_TIMING_OUT)
file mkdir $out_dir
set ::env(SIGNOFF_MODE) func

# Slow corner alone, every threshold voltage of the kit
foreach lib $slow_libs {
  read_liberty $lib
}
foreach view {AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz SEQ_SLVT_SS_nldm_220123.lib \
    SIMPLE_SLVT_SS_nldm_211120.lib.gz} {
  read_liberty $lib_dir/asap7sc7p5t_$view
}
read_liberty $macro_lib
read_db $layout_dir/6_final.odb
set spef_file $layout_dir/6_final.spef
if {![file exists $spef_file]} {
  error "grade_timing: $spef_file is missing"
}
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $grade_sdc
set_propagated_clock [all_clocks]
set worst [sta::worst_slack -max]
puts [format "grade_timing: %s under %s, worst setup slack %.1f ps" $layout_dir $grade_sdc $worst]

# Port edges, as the constraints name them
set edges {
  west  {wb0_* wb1_* wb2_* rrq_* rrs_*}
  north {st0_* st1_* sn_*}
  south {al0_* al1_* rt0_* rt1_* fl0_* fl1_* cr0_* cr1_* cl0_* cl1_*}
  east  {rp_* scan_* clk rst_n rp_clk rp_rst_n}
}
proc port_edge {name} {
  foreach {edge patterns} $::edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $edge
      }
    }
  }
  error "grade_timing: port $name is on no edge"
}

proc is_macro_pin {pin} {
  return [string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]
}

# Classify a path by its ends
# A port end names the class first, then a register file end, then a clock gate's enable.
proc path_class {start_pin end_pin} {
  if {[get_property $end_pin is_port]} {
    return "output [port_edge [get_full_name $end_pin]]"
  }
  if {[get_property $start_pin is_port]} {
    return "input [port_edge [get_full_name $start_pin]]"
  }
  if {[is_macro_pin $end_pin]} {
    return "register file write"
  }
  if {[is_macro_pin $start_pin]} {
    return "register file read"
  }
  if {[string match ICG* [get_property [get_cells -of_objects $end_pin] ref_name]]} {
    return "clock gate enable"
  }
  return "internal"
}

# Every endpoint, its worst path alone
# The table gives the worst slack of each class over every endpoint, and the count of those that fail.
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
set classes {internal {input west} {output west} {input north} {output north} {input south} {output south} \
  {input east} {output east} {register file read} {register file write} {clock gate enable}}
foreach class $classes {
  set count($class) 0
  set all($class) 0
  set worst_of($class) ""
}
set failing 0
set endpoints [open $out_dir/grade_timing_endpoints.tsv w]
puts $endpoints "slack_ps\tclass\tstartpoint\tendpoint"
foreach path $paths {
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set slack [get_property $path slack]
  set class [path_class $start_pin $end_pin]
  if {![info exists count($class)]} {
    error "grade_timing: class '$class' is not in the table"
  }
  incr all($class)
  if {$worst_of($class) eq "" || $slack < [lindex $worst_of($class) 0]} {
    set worst_of($class) [list $slack $path]
  }
  if {$slack < 0} {
    incr count($class)
    incr failing
    puts $endpoints [format "%.1f\t%s\t%s\t%s" $slack $class [get_full_name $start_pin] [get_full_name $end_pin]]
  }
}
close $endpoints

# Table of classes, and the worst path of each
set table [open $out_dir/grade_timing_classes.rpt w]
puts $table [format "# setup at the slow corner, functional mode, %s under %s" $layout_dir $grade_sdc]
puts $table [format "# worst slack %.1f ps, %d failing endpoints of %d timed" $worst $failing [llength $paths]]
puts $table [format "%-22s %10s %10s %16s" class endpoints failing worst_slack_ps]
set total 0
foreach class $classes {
  set slack_text [expr {$all($class) ? [format %.1f [lindex $worst_of($class) 0]] : "-"}]
  puts $table [format "%-22s %10d %10d %16s" $class $all($class) $count($class) $slack_text]
  incr total $all($class)
}
close $table
if {$total != [llength $paths]} {
  error "grade_timing: $total endpoints classified of [llength $paths]"
}
set report [open $out_dir/grade_timing_paths.rpt w]
close $report
foreach class $classes {
  if {$all($class) == 0} {
    continue
  }
  set path [lindex $worst_of($class) 1]
  set report [open $out_dir/grade_timing_paths.rpt a]
  puts $report "\n# worst path of class: $class"
  close $report
  report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] \
    -fields {fanout cap slew input_pins} -digits 1 >> $out_dir/grade_timing_paths.rpt
}
puts "grade_timing: $failing failing endpoints of [llength $paths], table in $out_dir/grade_timing_classes.rpt"
