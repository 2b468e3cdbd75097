# Hand-off views

source flow/settings.tcl
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views"}]
file mkdir $view_dir

# Read the libraries of one corner
# Each corner is written in a session of its own, because with several corners loaded the fast view took the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set corner_tags {slow SS typical TT fast FF}
set tag [dict get $corner_tags $corner]
foreach vt {RVT LVT} {
  foreach lib [list \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
    read_liberty $lib
  }
}
read_liberty $macro_lib
read_db $flow_dir/6_final.odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Extract and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${top_module}.spef
read_spef $view_dir/${top_module}.spef

# Write the timing model
write_timing_model -library_name ${top_module}_$tag $view_dir/${top_module}_$tag.lib

# Write the corner-free views once
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/${top_module}.lef
  write_verilog $view_dir/${top_module}.v
  write_sdc -no_timestamp $view_dir/${top_module}.sdc
}
