# Clock tree

source flow/settings.tcl
source flow/corners.tcl
read_db $flow_dir/3_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on M5
# The kit's default clock wire resistance is close to that of M2, while the tree is routed on M4 to M7.
set_wire_rc -clock -layer M5

# Build the tree
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]
repair_clock_nets

# Recount the port budgets from the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at the slow corner and hold at both
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
estimate_parasitics -placement

# Report
report_clock_skew > $report_dir/4_cts_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $report_dir/4_cts_hold.rpt
set summary [open $report_dir/4_cts_summary.rpt w]
puts $summary "wns [sta::worst_slack -max]"
puts $summary "tns [sta::total_negative_slack -max]"
puts $summary "hold_wns [sta::worst_slack -min]"
close $summary
report_wns
report_tns
report_design_area

write_db $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
