# Fill and final views

source flow/settings.tcl
source flow/corners.tcl
read_db $flow_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Fill the rows
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
global_connect
check_placement

# Write the database before extraction, which drops the router's patches
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v

# Report timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $report_dir/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $report_dir/6_final_hold.rpt
set summary [open $report_dir/6_final_summary.rpt w]
puts $summary "wns [sta::worst_slack -max]"
puts $summary "tns [sta::total_negative_slack -max]"
puts $summary "hold_wns [sta::worst_slack -min]"
close $summary
report_wns
report_tns
report_design_area
