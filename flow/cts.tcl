# Clock tree

source flow/settings.tcl
source flow/corners.tcl
source flow/clock_report.tcl
read_db $flow_dir/3_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on M5
# The kit's default clock wire resistance is close to that of M2, while the tree is routed on M4 to M7.
set_wire_rc -clock -layer M5

# Build the tree
# The register files stay on their bank gates while the tree is built, so that the builder balances the gated macro
# branches with the flops. Taken off and hung back on after the tree, they sat on unbuffered bank-gate nets 600 ps
# after the flops.
# The tree is built of SLVT buffers, which took 30 ps off the insertion delay at 96 entries, so they are allowed
# only while it is built.
unset_dont_use [get_lib_cells [concat $clock_root_buffer $clock_buffers]]
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  {*}$clock_tree_options
set_propagated_clock [all_clocks]
repair_clock_nets
set_dont_use $dont_use_cells

# Hold the spare flops from here on, now that the tree reaches them
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Recount the port budgets from the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the clock of registers that take late inputs
# Registers on the ungated tree see their clock well before the mean arrival that the port budgets count from. Where
# the settings ask for it, each such register whose worst path from an input port misses setup gets one buffer on
# its clock pin, grouped by leaf net, ahead of repair.
if {[info exists input_skew_buffer]} {
  set late_registers [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $input_skew_below] {
    if {[string first / [get_full_name [get_property $path startpoint]]] >= 0} {
      continue
    }
    set inst [[sta::sta_to_db_pin [get_property $path endpoint]] getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    dict lappend late_registers [[$clock_pin getNet] getName] [$inst getName]/CLK
  }
  set skew_index 0
  dict for {leaf pins} $late_registers {
    set pins [lsort -unique $pins]
    insert_buffer -buffer_cell $input_skew_buffer -load_pins [get_pins $pins] \
      -buffer_name input_skew_$skew_index -net_name input_skew_$skew_index
    puts "cts: [llength $pins] registers on $leaf clocked through input_skew_$skew_index"
    incr skew_index
  }
  detailed_placement
  estimate_parasitics -placement
}

# Report the tree before repair
file delete -force $report_dir/4_cts_clock.rpt
report_clock_groups clk $report_dir/4_cts_clock.rpt

# Repair setup at the slow corner and hold at both
repair_timing -setup -skip_pin_swap {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# Report
report_clock_groups clk $report_dir/4_cts_clock.rpt
report_clock_latency -digits 1 > $report_dir/4_cts_latency.rpt
report_clock_skew -digits 1 > $report_dir/4_cts_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $report_dir/4_cts_hold.rpt
set summary [open $report_dir/4_cts_summary.rpt w]
puts $summary [format "setup_wns_ns %.4f" [expr {[sta::worst_slack -max] / 1000.0}]]
puts $summary [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
puts $summary [format "hold_wns_ns %.4f" [expr {[sta::worst_slack -min] / 1000.0}]]
close $summary
report_wns
report_tns
report_design_area

write_db $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
