# Placement

source flow/settings.tcl
source flow/scan_stitch.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $macro_lib

# Pick the step to start from
set steps {global stitch spares repair detail}
set step_inputs {global 2_floorplan stitch 3_1_global spares 3_2_stitch repair 3_3_spares detail 3_4_repair}
set start [expr {[info exists ::env(PLACE_FROM)] ? $::env(PLACE_FROM) : "global"}]
if {[lsearch -exact $steps $start] < 0} {
  error "place: PLACE_FROM must be one of $steps"
}
proc runs_step {step} {
  return [expr {[lsearch -exact $::steps $step] >= [lsearch -exact $::steps $::start]}]
}
read_db $flow_dir/[dict get $step_inputs $start].odb

# Load constraints and wire models
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place globally
if {[runs_step global]} {
  global_placement -timing_driven -density $place_density
  write_db $flow_dir/3_1_global.odb
  write_def $flow_dir/3_1_global.def
}

# Stitch the scan chains by location
if {[runs_step stitch]} {
  stitch_scan_chains $flow_dir/scan_chains.txt
  write_db $flow_dir/3_2_stitch.odb
}

# Add the spare clusters
if {[runs_step spares]} {
  source flow/spares.tcl
  write_db $flow_dir/3_3_spares.odb
}

# Repair at the slow corner
# Every switching port gets a buffer of its own, so that the block's pins see one known cell.
if {[runs_step repair]} {
  estimate_parasitics -placement
  buffer_ports -inputs -outputs

  # Keep the port buffers through every later repair
  # Setup repair takes out buffers where that gains time, and at 96 entries it took the one on fl0_valid, which
  # left that pin on bare logic.
  set port_buffers 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr port_buffers
      }
    }
  }
  puts "place: $port_buffers port buffers kept from removal"
  repair_design
  repair_timing -setup {*}$setup_repair_options
  write_db $flow_dir/3_4_repair.odb
}

# Legalize, then hold the spares where they stand
detailed_placement
check_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
estimate_parasitics -placement

# Report what repair saw
report_checks -path_delay max -sort_by_slack -group_path_count 100 -format end > $report_dir/3_place_flow_endpoints.rpt
report_design_area

write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def
write_verilog $flow_dir/3_place.v
