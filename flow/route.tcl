# Routing

source flow/settings.tcl
source flow/corners.tcl
read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Keep signals off M1 and above M7
# M1 carries the cell pins and the rails, so routing starts on M2.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally and repair on global-route parasitics
global_route -congestion_report_file $report_dir/5_route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/5_route_congestion_final.rpt

# Route in detail
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $report_dir/5_route_drc.rpt \
  -save_guide_updates \
  -verbose 1

# Report
set summary [open $report_dir/5_route_summary.rpt w]
puts $summary "drc_markers [detailed_route_num_drvs]"
close $summary

write_db $flow_dir/5_route.odb
write_def $flow_dir/5_route.def
