# Placement checks

source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $macro_lib
read_db $flow_dir/3_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set failures {}

# Look for gaps in the constraints
# Inputs without a delay are left out, because rst_n and rp_rst_n carry none on purpose.
set setup_report $report_dir/3_place_check_setup.rpt
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops \
  -generated_clocks > $setup_report
set handle [open $setup_report]
set setup_text [read $handle]
close $handle
foreach line [split $setup_text "\n"] {
  if {[string match "Warning:*" $line]} {
    lappend failures "constraints: [string trim $line]"
  }
}

# Check the placement and the macros
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}

# Check that every supply pin is connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      break
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "power grid $net_name: $message"
  }
}

# Report
set shown [lrange $failures 0 49]
foreach failure $shown {
  puts "check_place: FAIL $failure"
}
if {[llength $failures] > [llength $shown]} {
  puts "check_place: [expr {[llength $failures] - [llength $shown]}] more failures"
}
if {[llength $failures]} {
  error "check_place: [llength $failures] failures"
}
puts "check_place: PASS"
