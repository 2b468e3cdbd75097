# Scan flop replacement

source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $macro_lib
read_db $flow_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
array set twin $scan_twins

proc is_reset_sync {name} {
  foreach pattern $::reset_sync_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan_insert: the netlist has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Swap every flop for its scan twin
# The scan flop has two more pins than its plain twin and swapMaster refuses it, so the cell is rebuilt under its own name.
set swapped 0
set kept {}
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[is_reset_sync $name]} {
    lappend kept $name
    continue
  }
  if {![info exists twin($master_name)]} {
    lappend missing "$name ($master_name)"
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set old_name [$inst getName]
  $inst rename "${old_name}__plain"
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin($master_name)] $old_name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

puts "scan_insert: $swapped flops replaced by scan flops, [llength $kept] reset synchronizer flops kept"
foreach name $kept {
  puts "scan_insert:   kept $name"
}
if {[llength $missing] > 0} {
  foreach entry $missing {
    puts "scan_insert: no scan twin for $entry"
  }
  error "scan_insert: [llength $missing] flops have no scan twin"
}

write_db $flow_dir/2_2_scan.odb
write_def $flow_dir/2_2_scan.def
