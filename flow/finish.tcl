# Fill and final views

source flow/settings.tcl
source flow/corners.tcl
read_db $flow_dir/5_route.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Fill the rows
# Both flavours are offered, because a gap between LVT cells must be filled with LVT cells to keep the implant whole.
set fillers {}
foreach flavour {R L} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement

# Write the database before extraction, which drops the router's patches
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v

# Report functional timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_spef -corner slow $flow_dir/6_final.spef
read_spef -corner fast $flow_dir/6_final.spef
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
