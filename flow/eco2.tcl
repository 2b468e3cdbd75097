# ECO 2: a clearing write keeps the events of its edge

source flow/settings.tcl
source flow/corners.tcl
set base_dir $::env(ECO_BASE_DIR)
read_db $base_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set summary [open $report_dir/eco2_summary.rpt w]
proc note {text} {
  puts "eco2: $text"
  puts $::summary $text
  flush $::summary
}

proc unescape {name} {
  return [string map {\\ {}} $name]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / $::dbu}]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco2: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco2: no instance $name"
  }
  return $inst
}

proc d_slacks {label} {
  foreach flop $::changed_flops {
    set pin [sta::db_to_sta_pin [$flop findITerm D]]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    note [format "%s %s/D setup %.1f ps (slow), hold %.1f ps (fast)" $label [unescape [$flop getName]] $setup $hold]
  }
}

proc time_summary {label} {
  note [format "%s: setup_wns_ns %.4f setup_tns_ns %.3f hold_wns_ns %.4f" $label \
    [expr {[sta::worst_slack -max] / 1000.0}] [expr {[sta::total_negative_slack -max] / 1000.0}] \
    [expr {[sta::worst_slack -min] / 1000.0}]]
}

# Find the nets of each term by their function
set libraries [lsearch -all -inline -not -regexp $slow_libs {SEQ}]
note "base [file normalize $base_dir/6_final.odb]"
exec python3 scripts/eco2_nets.py --netlist $base_dir/6_final.v --def $base_dir/6_final.def \
  --libs {*}$libraries --out $report_dir/eco2_nets.json --tcl $report_dir/eco2_nets.tcl >@ stdout 2>@ stderr
source $report_dir/eco2_nets.tcl

set changed_flops {}
set flop_of [dict create]
foreach flop [dict get $plan flops] {
  set inst [find_inst [dict get $flop instance]]
  lappend changed_flops $inst
  dict set flop_of [dict get $flop register] $flop
  dict set flop_inst [dict get $flop register] $inst
}

# Time the released layout
read_spef -corner slow $base_dir/6_final.spef
read_spef -corner fast $base_dir/6_final.spef
time_summary released
d_slacks released

# Spare clusters, with the cells that are still free
# A spare is free while each input is on a tie net of its cluster and its output is open.
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_r\d+c\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind]} {
    continue
  }
  if {[string match tie* $kind]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set free 0
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"
        && ($net eq "NULL" || ![string match ${cluster}_low* [$net getName]])} {
      set free 0
    }
  }
  dict lappend clusters $cluster [list $inst $kind $free]
}
set cluster_center [dict create]
foreach cluster [dict keys $clusters] {
  set sum_x 0.0
  set sum_y 0.0
  foreach cell [dict get $clusters $cluster] {
    lassign [center [lindex $cell 0]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength [dict get $clusters $cluster]]
  dict set cluster_center $cluster [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
note "[dict size $clusters] spare clusters"

# An AO22 with both B inputs on one net stands in for an AO21 once a cluster's AO21s are used, so that a term stays
# one gate in the nearest cluster.
proc free_cells {cluster kind} {
  set cells {}
  foreach stand_in [expr {$kind eq "ao21x1" ? {ao21x1 ao22x1} : [list $kind]}] {
    set found {}
    foreach cell [dict get $::clusters $cluster] {
      lassign $cell inst cell_kind free
      if {$cell_kind eq $stand_in && $free && ![dict exists $::taken $inst]} {
        lappend found $inst
      }
    }
    lappend cells {*}[lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
  }
  return $cells
}

# Pick the net of a role nearest to a point
proc role_net {role polarity point} {
  set best ""
  foreach name [dict get $::plan roles $role $polarity] {
    set net [find_net [string map {\\ {}} $name]]
    set nearest 1e9
    foreach iterm [$net getITerms] {
      set nearest [expr {min($nearest, [distance [center [$iterm getInst]] $point])}]
    }
    if {$best eq "" || $nearest < $best_distance} {
      set best $net
      set best_distance $nearest
    }
  }
  if {$best eq ""} {
    error "eco2: no $polarity net for $role"
  }
  return $best
}

# Choose the cluster of each term
# Each counter's gates come from the nearest cluster that still holds every cell that they need, within the radius
# of the spare plan.
set taken [dict create]
set edits {}
foreach group [dict get $plan groups] {
  set counter [dict get $group counter]
  set needed [dict create]
  foreach gate [dict get $group gates] {
    dict incr needed [dict get $gate kind]
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach register [dict get $group flops] {
    lassign [center [dict get $flop_inst $register]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set flop_point [list [expr {$sum_x / [llength [dict get $group flops]]}] [expr {$sum_y / [llength [dict get $group flops]]}]]
  set ranked {}
  foreach cluster [dict keys $clusters] {
    lappend ranked [list [distance [dict get $cluster_center $cluster] $flop_point] $cluster]
  }
  set chosen ""
  foreach entry [lsort -real -index 0 $ranked] {
    lassign $entry cluster_distance cluster
    set fits 1
    dict for {kind count} $needed {
      if {[llength [free_cells $cluster $kind]] < $count} {
        set fits 0
      }
    }
    if {$fits} {
      set chosen $cluster
      break
    }
  }
  if {$chosen eq "" || $cluster_distance > $spare_radius} {
    error "eco2: no cluster within $spare_radius um holds the cells of counter $counter"
  }
  note [format "counter %d: cluster %s at %.1f um from its flops, gates %s" $counter $chosen $cluster_distance \
    [join [dict keys $needed] " "]]

  # Assign a spare to each gate
  set made [dict create]
  foreach gate [dict get $group gates] {
    set inst [lindex [free_cells $chosen [dict get $gate kind]] 0]
    dict set taken $inst 1
    dict set made [dict get $gate output] $inst
    lappend edits [list $counter $chosen $cluster_distance $gate $inst]
  }
  dict set group_made $counter $made
}

# Write the database before the edit for the record of what was chosen
write_db $flow_dir/6_0_eco2_start.odb

# Connect the spares
# The spares and their tie nets are dont_touch from the spare stage on, and the database refuses to connect a pin of
# either, so each used spare and the tie nets of its inputs are released, connected, and marked again.
set touched [dict create]
set destroyed [dict create]
set tapped [dict create]
set used_spares {}
set edit_table {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}

foreach edit $edits {
  lassign $edit counter cluster cluster_distance gate inst
  set made [dict get $group_made $counter]
  set ties {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [lsearch -exact $ties $net] < 0} {
      lappend ties $net
    }
  }
  $inst setDoNotTouch 0
  note "dont_touch lifted from [$inst getName]"
  foreach tie $ties {
    $tie setDoNotTouch 0
    note "dont_touch lifted from net [$tie getName]"
  }

  # Inputs, in the order of the cell's pins
  regexp {_([a-z0-9]+)_\d+$} [$inst getName] -> kind
  set pins [dict get {and2x2 {A B} nor2x1 {A B} nand2x1 {A B} oa21x2 {A1 A2 B} ao21x1 {A1 A2 B} ao22x1 {A1 A2 B1 B2}} \
    $kind]
  set point [center $inst]
  set used_inputs {}
  set inputs [dict get $gate inputs]
  if {$kind eq "ao22x1"} {
    lappend inputs [lindex $inputs end]
  }
  foreach pin $pins input $inputs {
    lassign $input role polarity
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    $iterm disconnect
    dict set destroyed [$tie getName] $tie
    if {$role eq "next_state" && $pin eq "B2"} {
      set net [[$inst findITerm B1] getNet]
    } elseif {$role eq "next_state"} {
      set flop [dict get $flop_inst $polarity]
      set net [[$flop findITerm D] getNet]
      [$flop findITerm D] disconnect
      dict set destroyed [$net getName] $net
    } elseif {[dict exists $made $role]} {
      set net [[[dict get $made $role] findITerm Y] getNet]
    } else {
      set net [role_net $role $polarity $point]
      dict lappend tapped [$net getName] "[$inst getName] $pin"
    }
    $iterm connect $net
    touch $net
    lappend used_inputs "$pin [$net getName]"
  }

  # Output
  set output [$inst findITerm Y]
  set net [odb::dbNet_create $block eco2_[$inst getName]]
  $output connect $net
  touch $net
  if {[dict exists $gate drives]} {
    set flop [dict get $flop_inst [dict get $gate drives]]
    [$flop findITerm D] connect $net
  }

  $inst setDoNotTouch 1
  note "dont_touch set on [$inst getName]"
  foreach tie $ties {
    $tie setDoNotTouch 1
    note "dont_touch set on net [$tie getName]"
  }
  lappend used_spares [$inst getName]
  lappend edit_table [list $counter [master_of $inst] [$inst getName] $cluster [format %.1f $cluster_distance] \
    [dict get $gate output] [join $used_inputs ", "] [$net getName] \
    [expr {[dict exists $gate drives] ? [dict get $gate drives] : ""}]]
  note [format "counter %d: %s %s (%s) inputs %s, output %s" $counter $kind [$inst getName] \
    [master_of $inst] [join $used_inputs ", "] [$net getName]]
}

# Unroute the nets that lost a pin, whose old wire would reach it
dict for {name net} $destroyed {
  touch $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "spares used [llength $used_spares], nets rerouted [dict size $touched], of them unrouted first [dict size $destroyed]"

set file [open $report_dir/eco2_spares.txt w]
foreach name [lsort $used_spares] {
  puts $file $name
}
close $file
set file [open $report_dir/eco2_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $file $name
}
close $file
set file [open $report_dir/eco2_edit.txt w]
puts $file "# counter gate spare cluster distance_um output_role inputs output_net drives"
foreach row $edit_table {
  puts $file [join $row "\t"]
}
close $file

# Taps of the nets that keep their wires
# A net that only gains loads keeps its released wiring, held layers and all. The routing step joins its new loads
# to a pin that it already reaches, the nearest whose access is free, and the new wire is added to the old.
set file [open $report_dir/eco2_taps.txt w]
puts $file "# net {new loads} {pins to join them to, nearest first}"
dict for {name loads} $tapped {
  set net [find_net $name]
  set ranked {}
  foreach iterm [$net getITerms] {
    set key "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    if {[lsearch -exact $loads $key] >= 0} {
      continue
    }
    set nearest 1e9
    foreach load $loads {
      set nearest [expr {min($nearest, [distance [center [$iterm getInst]] [center [find_inst [lindex $load 0]]]])}]
    }
    lappend ranked [list $nearest $key]
  }
  if {[llength $ranked] == 0} {
    error "eco2: net $name has no pin to join its new loads to"
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 5]
  puts $file [list $name $loads [lmap entry $ranked {lindex $entry 1}]]
  note [format "net %s: %d new loads, nearest pin %s %.1f um away" $name [llength $loads] \
    [lindex $ranked 0 1] [lindex $ranked 0 0]]
}
close $file

# Settings that a DEF does not carry, for the finishing step that reads the joined DEF
set file [open $report_dir/eco2_attributes.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $file "dont_touch_instance [$inst getName]"
  }
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    puts $file "locked [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $file "dont_touch_net [$net getName]"
  }
}
close $file

write_db $flow_dir/6_1_eco2_edit.odb
write_def $flow_dir/6_1_eco2_edit.def
close $summary
