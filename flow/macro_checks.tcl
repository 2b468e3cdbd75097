# Setup and hold checks of the register file macro

source flow/settings.tcl
set corner $::env(CHECK_CORNER)
if {$corner ni {slow fast}} {
  error "macro_checks: CHECK_CORNER must be slow or fast, not '$corner'"
}
set margin 1.10

# Load one corner
if {$corner eq "fast"} {
  foreach vt {RVT LVT} {
    foreach view [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz \
        OA_${vt}_FF_nldm_211120.lib.gz SEQ_${vt}_FF_nldm_220123.lib SIMPLE_${vt}_FF_nldm_211120.lib.gz] {
      read_liberty $lib_dir/asap7sc7p5t_$view
    }
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz
} else {
  foreach lib $slow_libs {
    read_liberty $lib
  }
}
read_liberty $macro_lib
read_db $flow_dir/6_final.odb
read_spef $flow_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Read the check of the worst path into each macro input
proc library_check {pins min_max} {
  set kind [expr {$min_max eq "min" ? "hold" : "setup"}]
  sta::redirect_string_begin
  report_checks -path_delay $min_max -to $pins -format full -digits 3 -group_path_count 1
  set text [sta::redirect_string_end]
  if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $kind time" $text -> value]} {
    error "macro_checks: no library $kind time in the report of the macro inputs"
  }
  return [expr {abs($value)}]
}

set macros [get_cells -hier -filter "ref_name == $macro_master"]
if {[llength $macros] == 0} {
  error "macro_checks: no $macro_master in $flow_dir/6_final.odb"
}
set pins [get_pins -of_objects $macros -filter "direction == input"]

# Compare the constrained checks with the view's own
# The same paths are reported again with the check derate at 1.0, which gives the view's value.
set constrained [dict create]
foreach min_max {min max} {
  dict set constrained $min_max [library_check $pins $min_max]
}
set_timing_derate -early -cell_check 1.0 [get_lib_cells */$macro_master]
set_timing_derate -late -cell_check 1.0 [get_lib_cells */$macro_master]
set failed 0
foreach min_max {min max} {
  set kind [expr {$min_max eq "min" ? "hold" : "setup"}]
  set value [dict get $constrained $min_max]
  set view [library_check $pins $min_max]
  set ratio [expr {$view > 0 ? $value / $view : 0}]
  set verdict [expr {abs($ratio - $margin) < 0.001 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "macro_checks: %s %s corner, library %s time %.2f ps against the view's %.2f ps (x%.3f, needs x%.2f)" \
    $verdict $corner $kind $value $view $ratio $margin]
}
if {$failed} {
  exit 1
}
