# Routed timing repair

source flow/settings.tcl
source flow/corners.tcl
read_db $flow_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
define_process_corner -ext_model_index 0 X

# Extract and time the routed wires
# The kit has one set of extraction rules, so both corners read the same parasitics.
proc time_routed_wires {spef_file label} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef -corner slow $spef_file
  read_spef -corner fast $spef_file
  # Read the SDC again on these wires, since its port budgets count from the register nearest the mean clock
  # arrival. Chosen before extraction, that register came 6 ps after the mean at the fast corner, and input hold
  # read 6 ps better than at sign-off.
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
  set summary [open $::report_dir/5_3_eco_summary.rpt a]
  puts $summary [format "%s setup_wns_ns %.4f setup_tns_ns %.3f hold_wns_ns %.4f" $label \
    [expr {[sta::worst_slack -max] / 1000.0}] [expr {[sta::total_negative_slack -max] / 1000.0}] \
    [expr {[sta::worst_slack -min] / 1000.0}]]
  close $summary
  report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $::report_dir/5_3_eco_setup_$label.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $::report_dir/5_3_eco_hold_$label.rpt
}

file delete -force $report_dir/5_3_eco_summary.rpt
time_routed_wires $flow_dir/5_route.spef before
set setup_miss [expr {[sta::worst_slack -max] < 0}]
set hold_miss [expr {[sta::worst_slack -min] < $eco_hold_margin}]
if {!$setup_miss && !$hold_miss} {
  puts "eco: setup met and hold met with $eco_hold_margin ps to spare on the routed wires, nothing to repair"
  write_db $flow_dir/5_eco.odb
  write_def $flow_dir/5_eco.def
  exit
}

# Note each cell as routed
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair the misses
global_route -start_incremental
if {$setup_miss} {
  repair_timing -setup -skip_pin_swap {*}$eco_setup_options
}
if {$hold_miss} {
  repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options
}
detailed_placement
check_placement

# Unroute every net of a new, resized or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets unrouted around new or changed cells"

# Route the changes
global_route -end_incremental -verbose
detailed_route \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $report_dir/5_3_eco_drc.rpt \
  -verbose 1
set summary [open $report_dir/5_3_eco_summary.rpt a]
puts $summary "drc_markers [detailed_route_num_drvs]"
close $summary

# Write the database before extraction, which drops the router's patches
write_db $flow_dir/5_eco.odb
write_def $flow_dir/5_eco.def
time_routed_wires $flow_dir/5_eco.spef after
