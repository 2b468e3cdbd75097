# Clock arrival report

# Sort the clock pins of one clock behind the clock gates
# A register is gated when its clock passes through a clock-gate cell, and free-running otherwise. Macro clock pins
# form a group of their own.
proc clock_pin_groups {clock_name} {
  set groups [dict create free {} gated {} macro {}]
  set gated_pins [dict create]
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set queue [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
          lappend queue {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } else {
          dict set gated_pins [get_full_name $pin] 1
        }
      }
    }
  }
  set clock_pins [get_pins -hierarchical -filter "is_register_clock == 1"]
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] {
    lappend clock_pins {*}[get_pins -of_objects $cell -filter "name == wclk || name == rclk"]
  }
  foreach pin [lsort -unique $clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[lsearch -exact $clocks $clock_name] < 0} {
      continue
    }
    set name [get_full_name $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeregfile* $master]} {
      dict lappend groups macro $pin
    } elseif {[dict exists $gated_pins $name]} {
      dict lappend groups gated $pin
    } else {
      dict lappend groups free $pin
    }
  }
  return $groups
}

# Write the arrival of each group
# With the slow and fast corners loaded, the late arrival is that of the slow corner with the late derate, and the
# early arrival that of the fast corner with the early derate.
proc report_clock_groups {clock_name file_name} {
  set groups [clock_pin_groups $clock_name]
  set report [open $file_name a]
  foreach {edge corner} {max slow min fast} {
    report_clock_group_arrivals $report $clock_name $groups $edge $corner
  }
  close $report
}

proc report_clock_group_arrivals {report clock_name groups edge corner} {
  puts $report "clock $clock_name, $corner corner, rising arrival (arrival_${edge}_rise) at the clock pins in ps"
  puts $report [format "%-8s %6s %8s %8s %8s" group pins min mean max]
  set all {}
  set means {}
  foreach group {free gated macro} {
    set arrivals {}
    foreach pin [dict get $groups $group] {
      lappend arrivals [get_property $pin arrival_${edge}_rise]
    }
    if {[llength $arrivals] == 0} {
      puts $report [format "%-8s %6d" $group 0]
      continue
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set means $group $mean
    lappend all {*}$arrivals
    puts $report [format "%-8s %6d %8.1f %8.1f %8.1f" $group [llength $arrivals] \
      [lindex $arrivals 0] $mean [lindex $arrivals end]]
  }
  set all [lsort -real $all]
  puts $report [format "spread over every pin %.1f ps, insertion delay %.1f ps at the latest pin" \
    [expr {[lindex $all end] - [lindex $all 0]}] [lindex $all end]]
  if {[dict exists $means gated] && [dict exists $means free]} {
    puts $report [format "gated mean minus free-running mean %.1f ps" \
      [expr {[dict get $means gated] - [dict get $means free]}]]
  }
  puts $report ""
}
