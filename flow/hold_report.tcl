# Hold by class at the fast corner

source flow/settings.tcl
set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift}} {
  error "hold_report: SIGNOFF_MODE must be func or shift, not '$mode'"
}
set path_count 20

# Load the fast corner alone
# Sign-off times one corner in each session. With the slow corner loaded too, the reference pins of the port
# budgets move, and the fast corner's input paths then differ from sign-off's.
foreach vt {RVT LVT} {
  foreach view [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz \
      OA_${vt}_FF_nldm_211120.lib.gz SEQ_${vt}_FF_nldm_220123.lib SIMPLE_${vt}_FF_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$view
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz
read_liberty $macro_lib
read_db $flow_dir/6_final.odb

# Read the parasitics of the final layout
# The finishing stage extracts them from the same database, so they are read rather than extracted again. The SDC
# comes after them, because its port budgets count from the propagated clock arrivals.
set spef_file $flow_dir/6_final.spef
if {![file exists $spef_file]} {
  error "hold_report: $spef_file is missing, so the final layout's wires can't be timed"
}
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "hold_report: $mode mode, fast corner, worst hold slack [format %.1f [sta::worst_slack -min]] ps"

# Find the clock gates and the leaf buffer above a clock pin
# The answer is kept for each clock net, because every sink of a leaf net shares it.
set branch_of_net [dict create]
proc clock_branch {pin} {
  global branch_of_net
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return [list {} {}]
  }
  set first [get_full_name $net]
  if {[dict exists $branch_of_net $first]} {
    return [dict get $branch_of_net $first]
  }
  set gates {}
  set leaf {}
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      lappend gates [get_full_name $cell]
      set input [get_pins -of_objects $cell -filter "name == CLK"]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      if {$leaf eq ""} {
        set leaf [get_full_name $cell]
      }
      set input [get_pins -of_objects $cell -filter "direction == input"]
    } else {
      break
    }
    set net [get_nets -quiet -of_objects $input]
  }
  dict set branch_of_net $first [list $gates $leaf]
  return [list $gates $leaf]
}

# Find the clock pin that launches from a register or a register file
proc launch_clock_pin {start_pin} {
  set cell [get_cells -of_objects $start_pin]
  set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name == rclk"]
  }
  if {[llength $clock_pin] != 1} {
    error "hold_report: no single clock pin launches from [get_full_name $start_pin]"
  }
  return $clock_pin
}

# Classify a path by its ends and the gates above its clock pins
proc hold_class {role start_pin end_pin launch_gates capture_gates} {
  if {$role eq "output hold"} {
    return "output port"
  }
  if {$role ne "hold"} {
    return $role
  }
  if {[string match fakeregfile* [get_property [get_cells -of_objects $end_pin] ref_name]]} {
    return "register file inputs"
  }
  if {[get_property $end_pin lib_pin_name] eq "SI"} {
    return "scan shift"
  }
  if {[get_property $start_pin is_port]} {
    return "input port"
  }
  if {[string match fakeregfile* [get_property [get_cells -of_objects $start_pin] ref_name]]} {
    return "register file outputs"
  }
  set launch [lindex $launch_gates 0]
  set capture [lindex $capture_gates 0]
  if {$launch ne "" && $capture eq ""} {
    return "gated to free-running"
  }
  if {$launch eq "" && $capture ne ""} {
    return "free-running to gated"
  }
  if {$launch eq "" && $capture eq ""} {
    return "free-running"
  }
  if {$launch eq $capture} {
    return "gated, one gate"
  }
  return "gated, two gates"
}

# Sum up the sinks below each clock gate
# Register files count with the gates above them. Free-running sinks share one row for each clock.
set sinks_of_branch [dict create]
set clock_pins [all_registers -clock_pins]
foreach macro [get_cells -quiet -filter "ref_name =~ fakeregfile*"] {
  lappend clock_pins {*}[get_pins -of_objects $macro -filter "name == wclk || name == rclk"]
}
foreach pin $clock_pins {
  set gate [lindex [clock_branch $pin] 0 0]
  if {$gate eq ""} {
    set clocks [get_property $pin clocks]
    set gate "free ([join [lsort [lmap clock $clocks {get_name $clock}]] ,])"
  }
  dict lappend sinks_of_branch $gate [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Take the reference pin of each clock's port budgets
# An input path is launched at the register that the SDC names as the mean clock arrival.
set reference_of_clock [dict create]
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  set at [lsearch -exact $words -reference_pin]
  if {$at >= 0} {
    dict set reference_of_clock [get_name $clock] [lindex $words $at+1]
  }
}

# Classify the worst path to every hold endpoint
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  error "hold_report: no hold path found in $mode mode"
}
puts "hold_report: classifying [llength $ends] endpoints"
set rows {}
foreach path_end $ends {
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set capture_pin [[$path_end target_clk_path] pin]
  if {[get_property $start_pin is_port]} {
    set launch_pin [dict get $reference_of_clock [get_name [$path_end startpoint_clock]]]
  } else {
    set launch_pin [launch_clock_pin $start_pin]
  }
  set launch_arrival [get_property $launch_pin arrival_min_rise]
  set capture_arrival [sta::time_sta_ui [$path_end target_clk_arrival]]
  lassign [clock_branch $launch_pin] launch_gates launch_leaf
  lassign [clock_branch $capture_pin] capture_gates capture_leaf
  set class [hold_class [$path_end check_role] $start_pin $end_pin $launch_gates $capture_gates]
  lappend rows [list [get_property $path_end slack] $class [get_full_name $start_pin] [get_full_name $end_pin] \
    $launch_arrival $capture_arrival [sta::time_sta_ui [$path_end check_crpr]] \
    [lindex $launch_gates 0] [lindex $capture_gates 0] $launch_leaf $capture_leaf]
}
set rows [lsort -real -index 0 $rows]

# Write every endpoint for comparison with other runs
set table [open $report_dir/6_hold_${mode}_fast.tsv w]
puts $table [join {slack_ps class startpoint endpoint launch_ps capture_ps crpr_ps launch_gate capture_gate \
  launch_leaf capture_leaf} \t]
foreach row $rows {
  puts $table [join [lmap value $row {expr {$value eq "" ? "-" : $value}}] \t]
}
close $table

# Name a gate, or a free-running clock pin
proc gate_label {gate} {
  expr {$gate eq "" ? "free" : $gate}
}

# Sum up each class
# Rows are sorted by slack, so the first row of a class is its worst.
set summary [dict create]
foreach row $rows {
  set class [lindex $row 1]
  if {![dict exists $summary $class]} {
    dict set summary $class [dict create count 0 among_worst 0 worst $row]
  }
  dict with summary $class {
    incr count
  }
}
foreach row [lrange $rows 0 $path_count-1] {
  dict with summary [lindex $row 1] {
    incr among_worst
  }
}

# Report the classes
set report [open $report_dir/6_hold_${mode}_fast.rpt w]
puts $report "Hold at the fast corner, $mode mode, from $flow_dir/6_final.odb and its parasitics"
puts $report "Arrivals in ps: launch early at the launching clock pin (for an input, the reference pin), capture late."
puts $report ""
puts $report [format "%-24s %9s %9s %8s %8s %8s  %s" class endpoints "in worst" worst launch capture \
  "gates of the worst path"]
foreach class [dict keys $summary] {
  set worst [dict get $summary $class worst]
  puts $report [format "%-24s %9d %9d %8.1f %8.1f %8.1f  %s -> %s" $class [dict get $summary $class count] \
    [dict get $summary $class among_worst] [lindex $worst 0] [lindex $worst 4] [lindex $worst 5] \
    [gate_label [lindex $worst 7]] [gate_label [lindex $worst 8]]]
}

# Report the clock pins below each gate
set worst_of_gate [dict create]
foreach row $rows {
  set gate [lindex $row 8]
  if {$gate ne "" && ![dict exists $worst_of_gate $gate]} {
    dict set worst_of_gate $gate [format %.1f [lindex $row 0]]
  }
}
puts $report ""
puts $report "Clock pins below each gate, early and late rising arrival in ps, and the worst hold slack of the"
puts $report "endpoints that they capture"
puts $report [format "%-58s %5s %7s %7s %7s %7s %8s" gate pins early "" late "" worst]
puts $report [format "%-58s %5s %7s %7s %7s %7s %8s" "" "" min mean mean max slack]
foreach gate [lsort [dict keys $sinks_of_branch]] {
  set arrivals [dict get $sinks_of_branch $gate]
  set early [lsort -real [lmap pair $arrivals {lindex $pair 0}]]
  set late [lsort -real [lmap pair $arrivals {lindex $pair 1}]]
  set count [llength $arrivals]
  set worst [expr {[dict exists $worst_of_gate $gate] ? [dict get $worst_of_gate $gate] : "-"}]
  puts $report [format "%-58s %5d %7.1f %7.1f %7.1f %7.1f %8s" $gate $count [lindex $early 0] \
    [expr {[tcl::mathop::+ {*}$early] / $count}] [expr {[tcl::mathop::+ {*}$late] / $count}] [lindex $late end] $worst]
}
dict for {clock pin} $reference_of_clock {
  puts $report [format "Reference pin of the %s port budgets: %s, early %.1f ps" $clock [get_full_name $pin] \
    [get_property $pin arrival_min_rise]]
}

# Report the worst paths
puts $report ""
puts $report "The $path_count worst paths"
puts $report [format "%7s  %-22s %7s %7s %5s  %s" slack class launch capture crpr \
  "startpoint -> endpoint, launch gate (leaf) -> capture gate (leaf)"]
foreach row [lrange $rows 0 $path_count-1] {
  lassign $row slack class start end launch capture crpr launch_gate capture_gate launch_leaf capture_leaf
  puts $report [format "%7.1f  %-22s %7.1f %7.1f %5.1f  %s -> %s" $slack $class $launch $capture $crpr $start $end]
  puts $report [format "%54s %s (%s) -> %s (%s)" "" [gate_label $launch_gate] \
    [expr {$launch_leaf eq "" ? "-" : $launch_leaf}] [gate_label $capture_gate] \
    [expr {$capture_leaf eq "" ? "-" : $capture_leaf}]]
}
close $report
puts "hold_report: wrote $report_dir/6_hold_${mode}_fast.rpt"
