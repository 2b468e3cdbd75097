# Placed timing and congestion

source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $macro_lib
read_db $flow_dir/3_place.odb

# Time the functional mode at the slow corner
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $report_dir/3_place_setup.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 200 -format end > $report_dir/3_place_endpoints.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 > $report_dir/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_electrical.rpt

set summary [open $report_dir/3_place_summary.rpt w]
puts $summary [format "setup_wns_ns %.4f" [expr {[sta::worst_slack -max] / 1000.0}]]
puts $summary [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
puts $summary [format "hold_wns_ns %.4f" [expr {[sta::worst_slack -min] / 1000.0}]]
close $summary
report_wns
report_tns
report_design_area

# Route globally to judge congestion
global_route -verbose -allow_congestion -congestion_report_file $report_dir/3_place_congestion.rpt
