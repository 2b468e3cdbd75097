# Pin order

source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $macro_lib
read_db $flow_dir/2_2_scan.odb

set block [ord::get_db_block]

# Keep the pins of the released abstract
# With a reference layout in the settings, every pin takes the layer, shape and place that the reference gives it,
# and the stage stops if any port is left over on either side.
if {[info exists pin_reference_def]} {
  set tech [[ord::get_db] getTech]
  set handle [open $pin_reference_def]
  set text [read $handle]
  close $handle
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text]} {
    error "pins: no PINS section in $pin_reference_def"
  }
  set reference [dict create]
  foreach entry [split $pins_text ";"] {
    if {[string trim $entry] eq ""} {
      continue
    }
    if {![regexp {^\s*- (\S+) \+ NET .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N\s*$} \
        $entry -> name layer x0 y0 x1 y1 x y]} {
      error "pins: can't read the pin entry '[string trim $entry]' of $pin_reference_def"
    }
    dict set reference [string map {\\ ""} $name] [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  set placed_count 0
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] ne "SIGNAL"} {
      continue
    }
    if {![dict exists $reference $name]} {
      error "pins: port $name has no pin in $pin_reference_def"
    }
    foreach old_pin [$port getBPins] {
      odb::dbBPin_destroy $old_pin
    }
    lassign [dict get $reference $name] layer x0 y0 x1 y1
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $pin setPlacementStatus PLACED
    dict unset reference $name
    incr placed_count
  }
  if {[dict size $reference] > 0} {
    error "pins: $pin_reference_def has pins for ports that this netlist lacks: [dict keys $reference]"
  }
  puts "pins: $placed_count pins placed as in $pin_reference_def"
  write_db $flow_dir/2_3_pins.odb
  write_def $flow_dir/2_3_pins.def
  exit
}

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
