# Ibaneta-LQ synthesis

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

set_thread_count $::env(SYNTH_THREADS)

# Read the slow-corner libraries, the macro last
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

# Bar cells that have no scan twin or that later steps insert
# DFFHQx4 and DFFLQx4 drive Q, while every scan flop of the kit drives only QN. The *xp* cells are barred as the
# kit's own flow does, and scan flops and clock gates come only from the scan step and the RTL's wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# Keep registers as written
# Sign-off pairs registers with the RTL by name, so none may be joined, dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
# The design description's defines set the size, and a parameter may still override it for a sizing trial.
set options {}
foreach setting $::env(SYNTH_DEFINES) {
    lappend options -define $setting
}
foreach setting $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $setting
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_RTL)

# Read the constraints
# The flow mode times the functional clocks and leaves scan_en free.
set ::SIGNOFF_MODE flow
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the clock gates
# A gate whose enable synthesis finds constant would otherwise be removed with its test enable. Kit gate cells are
# found by their cell, and a behavioural wrapper by its latch, since flattened module instances answer only to their
# names.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
foreach latch [get_cells -hierarchical -quiet *.enable_latched*] {
    regsub {\.enable_latched.*$} [get_full_name $latch] {} instance
    lappend clock_gates [get_cells $instance]
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "synth: [llength $clock_gates] clock gate instances kept"

# Build the netlist
# High effort: at the default effort the bit stage builds the compare slices' field writes in forms up to 1,800 cells
# a slice apart, chosen by the text of the whole design, which put the 1,000 MHz grade above its band of starting
# utilization (runs record "Grade utilization").
synthesize -effort high -stages $out_dir/synth_stages -removed $report_dir/synth_removed.txt

# Write the reports
report_results > $report_dir/synth_results.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_estimate -path_count 4 > $report_dir/synth_estimate.txt
report_checks -path_count 20 -group_count 20 > $report_dir/synth_checks.txt
report_wns > $report_dir/synth_wns.txt
report_tns > $report_dir/synth_tns.txt
report_memories > $report_dir/synth_memories.txt
write_register_record -flat $report_dir/synth_registers.tsv

# Write the netlist
write_netlist -flat $out_dir/1_synth.v
puts "synth: wrote $out_dir/1_synth.v"
