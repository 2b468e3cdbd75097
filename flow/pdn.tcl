# Power grid

source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $macro_lib
read_db $flow_dir/2_3_pins.odb

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# M7 straps are needed only to join the horizontal M6 and M8 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.128 -pitch $m7_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing 1.0 -pitch $m8_strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Spread the V6 cuts, since the default array breaks the V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}

# Cross each macro's M4 supply pins with M5
define_pdn_grid -name macro -voltage_domains CORE -macro -cells $macro_master -halo 0 -grid_over_boundary
add_pdn_stripe -grid macro -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $macro_m5_pitch -offset 0.6
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen -feed_rail_ends

# List the planned feed points
# The core's M9 straps of each rail cross the M8 straps every feed_pitch, VSS half a pitch after VDD.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set feed_file [open $flow_dir/feed_points.txt w]
puts $feed_file "# net layer x_um y_um, written by flow/pdn.tcl"
foreach net_name {VDD VSS} first [list [expr {$feed_pitch / 4}] [expr {3 * $feed_pitch / 4}]] {
  set count 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      for {set x [expr {[$core xMin] / double($dbu) + $first}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + $feed_pitch}]} {
        if {$x > [$box xMin] / double($dbu)} {
          puts $feed_file [format "%s M8 %.3f %.3f" $net_name $x $y]
          incr count
        }
      }
    }
  }
  puts "pdn: $count feed points on $net_name"
}
close $feed_file

write_db $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
