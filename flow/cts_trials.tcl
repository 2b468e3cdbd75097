# Clock tree trials

source flow/settings.tcl
source flow/corners.tcl
source flow/clock_report.tcl
set trial [expr {[info exists ::env(CTS_TRIAL)] ? $::env(CTS_TRIAL) : "stage"}]
read_db $flow_dir/3_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# Pick the trial
# Each trial changes one thing against the stage's own tree, and none writes a database.
set root $clock_root_buffer
set buffers $clock_buffers
set options $clock_tree_options
switch -- $trial {
  stage {
  }
  lvt {
    # Build the tree of LVT buffers, as the stage did up to release 1.0
    set root BUFx24_ASAP7_75t_L
    set buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  }
  wide_leaves {
    # Fill each leaf with up to 64 registers over 60 um, to save a level
    lappend options -sink_clustering_size 64 -sink_clustering_max_diameter 60 \
      -sink_clustering_buffer BUFx24_ASAP7_75t_L
  }
  long_reach {
    # Let each buffer drive a longer wire and a softer slew, to save repeaters
    lappend options -distance_between_buffers 120 -load_ratio 1.0
  }
  tight_skew {
    # Bound the skew at 20 ps, two thirds of the target, for the 1,000 MHz grade, where skew is a larger share
    set options [list -max_skew 20]
  }
  loose_skew {
    # Bound the skew at 40 ps, which leaves the builder more room to save buffers and levels
    set options [list -max_skew 40]
  }
  default {
    error "cts_trials: unknown CTS_TRIAL $trial"
  }
}
puts "cts_trials: trial $trial, root $root, buffers $buffers, options $options"

# Build the tree and time it before repair
unset_dont_use [get_lib_cells [concat $root $buffers]]
clock_tree_synthesis -root_buf $root -buf_list $buffers {*}$options
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report_file $report_dir/4_cts_trial_$trial.rpt
file delete -force $report_file
report_clock_groups clk $report_file
set out [open $report_file a]
puts $out [format "trial %s: setup %.1f ps at the slow corner, hold %.1f ps at the fast corner, %d clock buffers" \
  $trial [sta::worst_slack -max] [sta::worst_slack -min] \
  [llength [get_cells -quiet -hierarchical -filter "ref_name =~ BUF*" clkbuf*]]]
close $out
puts "cts_trials: wrote $report_file"
