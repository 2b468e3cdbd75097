# Routing

source flow/settings.tcl
source flow/corners.tcl
read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Keep signals on M2 to M7
# M1 carries the cell pins and the rails, and M8 and above belong to the grid.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Leave more of M6 and M7 to the global router
# M6 is the only horizontal layer over the register files. At the common adjustment the west edges of the macro
# columns overflowed on M6 by a few tracks, which the detailed router then found free.
set_global_routing_layer_adjustment M6-M7 0.10

# Route globally
global_route -verbose -congestion_report_file $report_dir/5_1_congestion.rpt

# Repair on global-route parasitics
# Read the SDC again on these wires, so that the port budgets count from the register nearest the mean clock arrival
# on them.
estimate_parasitics -global_routing
read_sdc $sdc_file
set_propagated_clock [all_clocks]
repair_timing -setup -skip_pin_swap {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -verbose -congestion_report_file $report_dir/5_1_congestion_final.rpt
estimate_parasitics -global_routing

# Report the global route
set summary [open $report_dir/5_1_global_summary.rpt w]
puts $summary [format "setup_wns_ns %.4f" [expr {[sta::worst_slack -max] / 1000.0}]]
puts $summary [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
puts $summary [format "hold_wns_ns %.4f" [expr {[sta::worst_slack -min] / 1000.0}]]
close $summary
write_db $flow_dir/5_1_global.odb

# Route in detail
detailed_route \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $report_dir/5_2_route_drc.rpt \
  -verbose 1

# Check antennas
# The kit's technology LEF has no antenna rules and no diode cell, so this check is expected to find nothing, and no
# repair is run.
check_antennas -report_file $report_dir/5_2_antenna.rpt

# Report
set summary [open $report_dir/5_2_route_summary.rpt w]
puts $summary "drc_markers [detailed_route_num_drvs]"
close $summary

write_db $flow_dir/5_route.odb
write_def $flow_dir/5_route.def
