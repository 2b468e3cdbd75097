# Pin order

source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $macro_lib
read_db $flow_dir/2_2_scan.odb

set block [ord::get_db_block]

# Sort every port onto its edge
set placed {}
foreach {edge patterns} $pin_edges {
  set names {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] ne "SIGNAL" || [lsearch -exact $placed $name] >= 0} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        lappend placed $name
        break
      }
    }
  }
  set names [lsort -dictionary $names]
  puts "pins: [llength $names] ports on the $edge edge"
  set_io_pin_constraint -pin_names $names -region $edge:*
}

set unassigned {}
foreach port [$block getBTerms] {
  if {[$port getSigType] eq "SIGNAL" && [lsearch -exact $placed [$port getName]] < 0} {
    lappend unassigned [$port getName]
  }
}
if {[llength $unassigned] > 0} {
  error "pins: no edge for [join $unassigned { }]"
}

# Keep each bus together and in order
foreach {edge patterns} $pin_edges {
  foreach pattern $patterns {
    set buses [dict create]
    foreach port [$block getBTerms] {
      set name [$port getName]
      if {[string match $pattern $name] && [regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus $name
      }
    }
    dict for {bus names} $buses {
      set_io_pin_constraint -pin_names [lsort -dictionary $names] -group -order
    }
  }
}

# Place the pins clear of the corners
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks

write_db $flow_dir/2_3_pins.odb
write_def $flow_dir/2_3_pins.def
