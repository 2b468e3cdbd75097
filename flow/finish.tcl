# Fill and final views

source flow/settings.tcl
source flow/corners.tcl
source flow/clock_report.tcl
read_db $flow_dir/5_eco.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Fill the rows
# Each threshold voltage has its own implant, so the gaps take fillers of every flavor in use.
filler_placement $fill_cells
global_connect
check_placement

# Write the database before extraction, which drops the router's patches
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v

# Extract and time the functional mode on the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_spef -corner slow $flow_dir/6_final.spef
read_spef -corner fast $flow_dir/6_final.spef

# Read the SDC again on the extracted wires
# Its port budgets count from the register nearest the mean clock arrival, which the wires move.
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Report
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $report_dir/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $report_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt
file delete -force $report_dir/6_final_clock.rpt
report_clock_groups clk $report_dir/6_final_clock.rpt
report_clock_latency -digits 1 > $report_dir/6_final_latency.rpt
set summary [open $report_dir/6_final_summary.rpt w]
puts $summary [format "setup_wns_ns %.4f" [expr {[sta::worst_slack -max] / 1000.0}]]
puts $summary [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
puts $summary [format "hold_wns_ns %.4f" [expr {[sta::worst_slack -min] / 1000.0}]]
close $summary
report_wns
report_tns
report_design_area
