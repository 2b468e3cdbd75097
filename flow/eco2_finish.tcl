# ECO 2: joined layout, checks and timing

source flow/settings.tcl
set base_dir $::env(ECO_BASE_DIR)

# Read the joined layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $flow_dir/6_3_eco2_joined.def
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]

set summary [open $report_dir/eco2_summary.rpt a]
proc note {text} {
  puts "eco2: $text"
  puts $::summary $text
  flush $::summary
}

proc unescape {name} {
  return [string map {\\ {}} $name]
}

# Restore what the DEF does not carry
set file [open $report_dir/eco2_attributes.txt]
set restored 0
foreach line [split [string trim [read $file]] \n] {
  lassign $line kind name
  switch $kind {
    dont_touch_instance {
      [$block findInst $name] setDoNotTouch 1
    }
    locked {
      [$block findInst $name] setPlacementStatus LOCKED
    }
    dont_touch_net {
      [$block findNet $name] setDoNotTouch 1
    }
  }
  incr restored
}
close $file
note "restored $restored settings of the edited database"

# Check the joined wiring
detailed_route -check_only -output_drc $report_dir/eco2_check_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
note "drc_markers $markers"
set antenna [check_antennas -report_file $report_dir/eco2_antenna.rpt]
note "antenna_violations $antenna"

# Write the final layout
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v

# Extract and time both corners on the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_spef -corner slow $flow_dir/6_final.spef
read_spef -corner fast $flow_dir/6_final.spef
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
set_propagated_clock [all_clocks]
note [format "final: setup_wns_ns %.4f setup_tns_ns %.3f hold_wns_ns %.4f" [expr {[sta::worst_slack -max] / 1000.0}] \
  [expr {[sta::total_negative_slack -max] / 1000.0}] [expr {[sta::worst_slack -min] / 1000.0}]]

# Timing of the changed next states
file delete -force $report_dir/eco2_d_setup.rpt $report_dir/eco2_d_hold.rpt
set file [open $report_dir/eco2_nets.json]
set flops [regexp -all -inline {"instance": "([^"]+)"} [read $file]]
close $file
foreach {match name} $flops {
  set flop [$block findInst [string map {\\\\ \\} $name]]
  set pin [sta::db_to_sta_pin [$flop findITerm D]]
  note [format "final %s/D setup %.1f ps (slow), hold %.1f ps (fast)" [unescape [$flop getName]] \
    [get_property $pin slack_max] [get_property $pin slack_min]]
  report_checks -path_delay max -corner slow -to $pin -digits 1 >> $report_dir/eco2_d_setup.rpt
  report_checks -path_delay min -corner fast -to $pin -digits 1 >> $report_dir/eco2_d_hold.rpt
}

# Report as the released layout was reported
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $report_dir/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $report_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt
report_clock_latency -digits 1 > $report_dir/6_final_latency.rpt
set final_summary [open $report_dir/6_final_summary.rpt w]
puts $final_summary [format "setup_wns_ns %.4f" [expr {[sta::worst_slack -max] / 1000.0}]]
puts $final_summary [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
puts $final_summary [format "hold_wns_ns %.4f" [expr {[sta::worst_slack -min] / 1000.0}]]
close $final_summary
close $summary

# Stop on a miss
if {$markers > 0 || $antenna > 0} {
  error "eco2: the joined wiring has $markers rule violations and $antenna antenna violations"
}
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  error "eco2: the routed edit misses setup or hold, see $report_dir/eco2_summary.rpt"
}
