# ECO 1: re-read every load

source flow/settings.tcl
source flow/corners.tcl
source flow/clock_report.tcl
set base_dir $::env(ECO_BASE_DIR)
read_db $base_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
define_process_corner -ext_model_index 0 X

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_west [[$block getDieArea] xMin]

set summary [open $report_dir/eco1_summary.rpt w]
proc note {text} {
  puts "eco1: $text"
  puts $::summary $text
  flush $::summary
}

# Netlist queries

proc unescape {name} {
  return [string map {\\ {}} $name]
}

proc escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [string match BUF* [master_of $inst]]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [unescape [$inst getName]]/$pin has no net"
  }
  return $net
}

# Walk back through buffers to the net of the gate that computes the value
proc logic_net {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [pin_net [$driver getInst] A]
  }
}

# Follow an input port through its single-load buffers to the net that reaches the logic
proc port_logic_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "eco1: no net on port $name"
  }
  set net [$port getNet]
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [pin_net [[lindex $loads 0] getInst] Y]
  }
}

# Walk back from an output port through its buffers
proc port_source_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "eco1: no net on port $name"
  }
  return [logic_net [$port getNet]]
}

# Registers by their RTL names
# Only flops count, because the tie cells that the flow adds for a flop's pins take the flop's name with a number.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [master_of $inst]] && [regexp {^(.*)\$_[A-Z0-9_]+$} [unescape [$inst getName]] -> register]} {
    dict set registers $register $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco1: no register $name"
  }
  return [dict get $::registers $name]
}

# Note the start state
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [master_of $inst] {*}[$inst getLocation] [$inst getOrient]]
}

# Time the released layout
proc path_slack {from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

proc west_port_slacks {label} {
  foreach port {0 1 2} {
    set data_pin [sta::db_to_sta_pin [[register u_datapath.g_port\[$port\].snooped_q] findITerm D]]
    set snooped [path_slack [get_ports wb${port}_snooped] $data_pin]
    set tag [path_slack [get_ports "wb${port}_tag* wb${port}_thread"] $data_pin]
    note [format "%s west port %d: wb%d_snooped to snooped_q %s ps, wb%d_tag and wb%d_thread to snooped_q %s ps" \
      $label $port $port $snooped $port $port $tag]
  }
}

proc time_summary {label} {
  note [format "%s, %s mode: setup_wns_ns %.4f setup_tns_ns %.3f hold_wns_ns %.4f" $label $::env(SIGNOFF_MODE) \
    [expr {[sta::worst_slack -max] / 1000.0}] [expr {[sta::total_negative_slack -max] / 1000.0}] \
    [expr {[sta::worst_slack -min] / 1000.0}]]
}

read_spef -corner slow $base_dir/6_final.spef
read_spef -corner fast $base_dir/6_final.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]
note "base [file normalize $base_dir/6_final.odb]"
set released_summary [open $base_dir/reports/6_final_summary.rpt]
note "released, func mode: [join [regexp -inline -all {\S+} [read $released_summary]] { }]"
close $released_summary
time_summary released
west_port_slacks released

# Open the incremental global route before the netlist changes
global_route -start_incremental

# Cell building

set new_cells {}
set is_new [dict create]
set flop_siblings [dict create]
set beside [dict create]

proc add_cell {master name connections} {
  set master_db [$::db findMaster $master]
  if {$master_db eq "NULL"} {
    error "eco1: no master $master"
  }
  set inst [odb::dbInst_create $::block $master_db $name]
  if {$inst eq "NULL"} {
    error "eco1: could not create $name"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::new_cells $inst
  dict set ::is_new $inst 1
  return $inst
}

# Add a gate that drives a new net named after it
proc gate {master name connections} {
  set net [odb::dbNet_create $::block ${name}_out]
  add_cell $master $name [list {*}$connections Y $net]
  return $net
}

# Add a scan flop of its sibling's master, under the name that synthesis gives the register
proc add_flop {register suffix sibling} {
  set output [odb::dbNet_create $::block "eco1_[regsub -all {[^A-Za-z0-9]+} $register _]n"]
  set flop [add_cell [master_of $sibling] "[escape $register]$suffix" [list QN $output]]
  dict set ::flop_siblings $flop $sibling
  return $flop
}

# Cells of each role
# The register-port cells take their time from slow register-port paths. The exemption flags and the west-port
# marks follow south and west inputs into the core clock, so they take LVT cells.
set inverter INVx1_ASAP7_75t_R
set and3 AND3x1_ASAP7_75t_R
set and4 AND4x1_ASAP7_75t_R
set ao21 AO21x1_ASAP7_75t_R
set nor3 NOR3x1_ASAP7_75t_R
set head_buffer BUFx4_ASAP7_75t_L
set copy_buffer BUFx4_ASAP7_75t_L
set fast_inverter INVx1_ASAP7_75t_L
set fast_and2 AND2x2_ASAP7_75t_L
set fast_and4 AND4x1_ASAP7_75t_L
set fast_or2 OR2x2_ASAP7_75t_L
set fast_or3 OR3x1_ASAP7_75t_L
set fast_or4 OR4x1_ASAP7_75t_L
set fast_nor3 NOR3x1_ASAP7_75t_L
set fast_ao21 AO21x1_ASAP7_75t_L
set fast_xor2 XOR2x1_ASAP7_75t_L
set fast_xnor2 XNOR2x1_ASAP7_75t_L
set fast_ao22 AO22x1_ASAP7_75t_L
set fast_oai21 OAI21x1_ASAP7_75t_L
set fast_aoi21 AOI21x1_ASAP7_75t_L
set fast_ao221 AO221x1_ASAP7_75t_L
set fast_ao322 AO322x2_ASAP7_75t_L
set strong_inverter INVx3_ASAP7_75t_L
set strong_and2 AND2x4_ASAP7_75t_L
set strong_nand2 NAND2x2_ASAP7_75t_L
set compare_xor2 XOR2x2_ASAP7_75t_L
set compare_xnor2 XNOR2x2_ASAP7_75t_L
set compare_and4 AND4x2_ASAP7_75t_L
set compare_or4 OR4x2_ASAP7_75t_L

# Add the write-data flop
# Bit 4 of the register port's data had no flop, so its port gets a copy of the buffers between rp_wdata[3] and its
# flop, the hold buffers of the base included, each beside its original.
set write_data_template [register u_register_port.write_data_q\[3\]]
set write_data_flop [add_flop u_register_port.write_data_q\[4\] {$_DFF_P_} $write_data_template]
dict set beside $write_data_flop $write_data_template
set input_chain {}
set net [pin_net $write_data_template D]
while {[net_driver $net] ne "" && [is_buffer [[net_driver $net] getInst]]} {
  set input_chain [linsert $input_chain 0 [[net_driver $net] getInst]]
  set net [pin_net [lindex $input_chain 0] A]
}
if {[llength $input_chain] == 0 || [llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getName] ne "rp_wdata\[3\]"} {
  error "eco1: write_data_q\[3\] is not reached from rp_wdata\[3\] through buffers alone"
}
set write_data_input [[$block findBTerm rp_wdata\[4\]] getNet]
foreach template $input_chain {
  set name [expr {$template eq [lindex $input_chain 0] ? "eco1_write_data_4_input" : "eco1_write_data_4_hold_[llength $new_cells]"}]
  set write_data_input [gate [master_of $template] $name [list A $write_data_input]]
  dict set beside [$block findInst $name] $template
}
note "write_data_q\[4\] takes rp_wdata\[4\] through [llength $input_chain] buffers, as bit 3 does"
[$write_data_flop findITerm D] connect $write_data_input

# Add the control bit
# The D gate of CTRL[3] is copied with its feedback and write data taken from the new bits, since CTRL[3] also
# resets to 0 and loads under the same write enable.
set control_template [register u_register_port.u_register_file.control\[3\]]
set control_template_gate [[net_driver [logic_net [pin_net $control_template D]]] getInst]
set control_flop [add_flop u_register_port.u_register_file.control\[4\] {$_SDFFE_PP0P_} $control_template]
dict set beside $control_flop $control_template
set control_feedback [pin_net $control_flop QN]
set control_bit [gate $inverter eco1_control_4 [list A $control_feedback]]
set write_data_n [pin_net $write_data_flop QN]

# Count the inverters from a flop's QN to a net, or give -1 where other logic lies between
proc inverted_from {net source_net} {
  set depth 0
  set inversions 0
  while {$net ne $source_net} {
    set driver [net_driver $net]
    if {$driver eq "" || [incr depth] > 4} {
      return -1
    }
    set inst [$driver getInst]
    if {[string match INV* [master_of $inst]]} {
      incr inversions
    } elseif {![is_buffer $inst]} {
      return -1
    }
    set net [pin_net $inst A]
  }
  return $inversions
}

# Map each pin of the template gate to the new bit's net of the same polarity
set copied {}
set replaced 0
foreach iterm [$control_template_gate getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set net [$iterm getNet]
  set feedback [inverted_from $net [pin_net $control_template QN]]
  set data [inverted_from $net [pin_net $write_data_template QN]]
  if {$feedback >= 0} {
    set net [expr {$feedback % 2 ? $control_bit : $control_feedback}]
    incr replaced
  } elseif {$data >= 0} {
    if {$data % 2} {
      set net [gate $inverter eco1_write_data_4 [list A $write_data_n]]
    } else {
      set net $write_data_n
    }
    incr replaced
  }
  lappend copied [[$iterm getMTerm] getName] $net
}
if {$replaced != 2} {
  error "eco1: the D gate of CTRL\[3\] reads its own bit and the write data on $replaced pins, 2 expected"
}
[$control_flop findITerm D] connect [gate [master_of $control_template_gate] eco1_control_4_next $copied]

# Add the read-back of bit 4
# Bit 4 of the read data is 0 at address 0 before the change, so the new term is ORed into the value that
# read_data_q[4] loads. That value is the input of its load gate that neither its own feedback nor the load enable
# shared with bit 5 drives.
set read_flop [register u_register_port.read_data_q\[4\]]
set read_gate [[net_driver [logic_net [pin_net $read_flop D]]] getInst]
set sibling_gate [[net_driver [logic_net [pin_net [register u_register_port.read_data_q\[5\]] D]]] getInst]
set shared {}
foreach iterm [$sibling_gate getITerms] {
  if {[$iterm isInputSignal]} {
    lappend shared [$iterm getNet]
  }
}
set value_pins {}
foreach iterm [$read_gate getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set net [$iterm getNet]
  if {$net in $shared || [inverted_from $net [pin_net $read_flop QN]] >= 0} {
    continue
  }
  lappend value_pins $iterm
}
if {[llength $value_pins] != 1} {
  error "eco1: [llength $value_pins] value pins on the load gate of read_data_q\[4\], 1 expected"
}
set value_pin [lindex $value_pins 0]
set value_net [$value_pin getNet]
set address_n {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend address_n [pin_net [register u_register_port.address_q\[$bit\]] QN]
}
set address_low [gate $and3 eco1_read_address_low [list A [lindex $address_n 0] B [lindex $address_n 1] \
  C [lindex $address_n 2]]]
set address_high [gate $and4 eco1_read_control_4 [list A [lindex $address_n 3] B [lindex $address_n 4] \
  C [lindex $address_n 5] D $control_bit]]

# Find the enable net that the load gate shares with bit 5
# Where the value shares a product with it, that product already loads only at an access. Where the enable shares a
# product with the register's own output instead, it holds the register, so the new term must carry its inverse.
set enable_pins {}
foreach iterm [$read_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] in $shared} {
    lappend enable_pins $iterm
  }
}
set enable_groups [lsort -unique [lmap iterm $enable_pins {string index [[$iterm getMTerm] getName] 0}]]
set value_group [string index [[$value_pin getMTerm] getName] 0]
if {$value_group ni $enable_groups && [llength $enable_groups] != 1} {
  error "eco1: the load gate of read_data_q\[4\] shares pins in groups $enable_groups with bit 5, one group expected"
}
$value_pin disconnect
if {$value_group in $enable_groups} {
  $value_pin connect [gate $ao21 eco1_read_data_4 [list A1 $address_low A2 $address_high B $value_net]]
} else {
  set load [gate $inverter eco1_read_load [list A [[lindex $enable_pins 0] getNet]]]
  $value_pin connect [gate AO32x1_ASAP7_75t_R eco1_read_data_4 [list A1 $address_low A2 $address_high A3 $load \
    B1 $value_net B2 $value_net]]
  note "read_data_q\[4\] is held by its enable, so the read-back term carries the enable's inverse"
}

# Add the exemption flag of each thread
# The D nets of head_q come too late for a compare, since retirement reaches them through the adder, so the next
# head is built again from head_q and the retire inputs. Every bit is found for both values of the carry into bit 1
# from head_q alone, and the carry, which holds the late inputs, only selects. The tail_start_q D nets serve as
# tail_base. Each head bit is read from QN through a buffer beside its flop, which keeps the new loads off the flop's
# own net, so the head bits below enter inverted.

# Count the entries of a thread
set entries 0
foreach register [dict keys $registers] {
  if {[string match {g_thread\[0\].u_slice.allocated\[*\]} $register]} {
    incr entries
  }
}
if {$entries ni {64 96}} {
  error "eco1: $entries entries a thread, the wrap logic is written for 64 and 96"
}
note "entries per thread $entries"

# Take the reset, active high, from the synchronizer's QN through a buffer beside it
# The flags' gates stand far from the synchronizer. Wired to its own net, they made the reset's path to rt1_ready
# 114 ps slower on the base layout with spare cells, and it missed setup by 11 ps.
set reset_active [gate $head_buffer eco1_reset_active [list A [pin_net [register u_rst_sync.sync_reset_n] QN]]]
dict set beside [$block findInst eco1_reset_active] [register u_rst_sync.sync_reset_n]

set exempt_flops {}
set exempt_bits {}
foreach thread {0 1} {
  set prefix g_thread\[$thread\].u_thread
  set name eco1_thread$thread
  set head_n {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set head_flop [register $prefix.head_q\[$bit\]]
    lappend head_n [gate $head_buffer ${name}_head_n_$bit [list A [pin_net $head_flop QN]]]
    dict set beside [$block findInst ${name}_head_n_$bit] $head_flop
  }
  set head_copies($thread) $head_n
  lassign $head_n head_n_0 head_n_1 head_n_2 head_n_3 head_n_4 head_n_5 head_n_6 head_n_7
  set retire_valid [port_logic_net rt${thread}_valid]
  set retire_ready [port_source_net rt${thread}_ready]
  set retire_two [port_logic_net rt${thread}_two]

  # Decode the retire count
  # The gates that read the south inputs sit beside their input buffers, so that the inputs' own nets stay short.
  set retire_fire [gate $strong_and2 ${name}_retire [list A $retire_valid B $retire_ready]]
  set retire_fire_n [gate $strong_nand2 ${name}_retire_n [list A $retire_valid B $retire_ready]]
  set two_n [gate $strong_inverter ${name}_two_n [list A $retire_two]]
  foreach cell [list ${name}_retire ${name}_retire_n] {
    dict set beside [$block findInst $cell] [[net_driver $retire_valid] getInst]
  }
  dict set beside [$block findInst ${name}_two_n] [[net_driver $retire_two] getInst]
  set step_one [gate $fast_and2 ${name}_step_one [list A $retire_fire B $two_n]]
  set carry [gate $fast_aoi21 ${name}_carry_1 [list A1 $two_n A2 $head_n_0 B $retire_fire_n]]
  set carry_n [gate $fast_ao21 ${name}_carry_n_1 [list A1 $two_n A2 $head_n_0 B $retire_fire_n]]

  # Find the low bits
  # Each entry of next holds a net and whether it carries the bit inverted.
  set next(0) [list [gate $fast_xnor2 ${name}_next_0 [list A $head_n_0 B $step_one]] 0]
  set next(1) [list [gate $fast_xor2 ${name}_next_1 [list A $head_n_1 B $carry_n]] 0]
  set ones_n(2) $head_n_1
  set ones_n(3) [gate $fast_or2 ${name}_ones_n_3 [list A $head_n_1 B $head_n_2]]
  set ones_n(4) [gate $fast_or3 ${name}_ones_n_4 [list A $head_n_1 B $head_n_2 C $head_n_3]]
  set ones_n(5) [gate $fast_or4 ${name}_ones_n_5 [list A $head_n_1 B $head_n_2 C $head_n_3 D $head_n_4]]
  set last_low [expr {$entries == 64 ? 5 : 4}]
  for {set bit 2} {$bit <= $last_low} {incr bit} {
    set stepped_n [gate $fast_xnor2 ${name}_stepped_n_$bit [list A [lindex $head_n $bit] B $ones_n($bit)]]
    set next($bit) [list [gate $fast_ao22 ${name}_next_n_$bit [list A1 $carry A2 $stepped_n B1 $carry_n \
      B2 [lindex $head_n $bit]]] 1]
  }

  # Find the high bits and the wrap at the end of the queue
  # Both sizes are multiples of 32 entries, so the wrap leaves the low five bits alone. The carry into bit 5 is the
  # carry into bit 1 where bits 1 to 4 are all 1.
  if {$entries == 64} {
    set stepped [gate $fast_nor3 ${name}_stepped_6 [list A $ones_n(5) B $head_n_5 C $head_n_6]]
    set next(6) [list [gate $fast_and2 ${name}_next_6 [list A $carry B $stepped]] 0]
    set wrap_stepped [gate $fast_oai21 ${name}_wrap_stepped [list A1 $ones_n(5) A2 $head_n_5 B $head_n_6]]
    set stepped [gate $fast_xnor2 ${name}_stepped_7 [list A $head_n_7 B $wrap_stepped]]
    set held [gate $fast_xor2 ${name}_held_7 [list A $head_n_7 B $head_n_6]]
    set next(7) [list [gate $fast_ao22 ${name}_next_7 [list A1 $carry A2 $stepped B1 $carry_n B2 $held]] 0]
  } else {
    set ones_5 [gate $fast_inverter ${name}_ones_5 [list A $ones_n(5)]]
    set head_5 [gate $fast_inverter ${name}_head_5 [list A $head_n_5]]
    set head_6 [gate $fast_inverter ${name}_head_6 [list A $head_n_6]]
    set held(5) [gate $fast_and2 ${name}_held_5 [list A $head_5 B $head_n_6]]
    set carried(5) [gate $fast_xnor2 ${name}_carried_5 [list A $head_n_6 B $head_n_5]]
    set held(6) [gate $fast_and2 ${name}_held_6 [list A $head_6 B $head_n_5]]
    set carried(6) [gate $fast_and2 ${name}_carried_6 [list A $head_n_6 B $head_5]]
    set both [gate $fast_and2 ${name}_head_5_6 [list A $head_5 B $head_6]]
    set held(7) [gate $fast_xnor2 ${name}_held_7 [list A $head_n_7 B $both]]
    set carried(7) [gate $fast_xor2 ${name}_carried_7 [list A $head_n_7 B $head_n_6]]
    foreach bit {5 6 7} {
      set stepped [gate $fast_ao22 ${name}_stepped_$bit [list A1 $ones_5 A2 $carried($bit) B1 $ones_n(5) \
        B2 $held($bit)]]
      set next($bit) [list [gate $fast_ao22 ${name}_next_$bit [list A1 $carry A2 $stepped B1 $carry_n \
        B2 $held($bit)]] 0]
    }
  }

  # Compare the next head with tail_base
  # tail_base comes last, so the compare gates sit beside its driver.
  set equal {}
  set differ {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set tail_base [logic_net [pin_net [register $prefix.tail_start_q\[$bit\]] D]]
    lassign $next($bit) next_net inverted
    set pair [list A $next_net B $tail_base]
    lappend equal [gate [expr {$inverted ? $compare_xor2 : $compare_xnor2}] ${name}_equal_$bit $pair]
    lappend differ [gate [expr {$inverted ? $compare_xnor2 : $compare_xor2}] ${name}_differ_$bit $pair]
    foreach cell [list ${name}_equal_$bit ${name}_differ_$bit] {
      dict set beside [$block findInst $cell] [[net_driver $tail_base] getInst]
    }
  }
  set lands_low [gate $compare_and4 ${name}_lands_low [list A [lindex $equal 0] B [lindex $equal 1] \
    C [lindex $equal 2] D [lindex $equal 3]]]
  set lands_high [gate $compare_and4 ${name}_lands_high [list A [lindex $equal 4] B [lindex $equal 5] \
    C [lindex $equal 6] D [lindex $equal 7]]]
  set misses_low [gate $compare_or4 ${name}_misses_low [list A [lindex $differ 0] B [lindex $differ 1] \
    C [lindex $differ 2] D [lindex $differ 3]]]
  set misses_high [gate $compare_or4 ${name}_misses_high [list A [lindex $differ 4] B [lindex $differ 5] \
    C [lindex $differ 6] D [lindex $differ 7]]]

  # Follow the allocation that lands at the head, else keep the flag until retirement
  # The rebuilt head is not held in reset, so the kept flag clears in reset. alloc_fire is already 0 there.
  set flop [add_flop $prefix.exempt_q {$_SDFFE_PP0P_} [register $prefix.pending_valid]]
  set exempt_n [pin_net $flop QN]
  set alloc_fire [logic_net [pin_net [register $prefix.pending_valid] D]]
  set keep [gate $nor3 ${name}_keep [list A $retire_fire B $exempt_n C $reset_active]]
  [$flop findITerm D] connect [gate $fast_ao322 ${name}_exempt_next [list A1 $lands_low A2 $lands_high \
    A3 $alloc_fire B1 $misses_low B2 $keep C1 $misses_high C2 $keep]]
  lappend exempt_flops $flop
  lappend exempt_bits [gate $fast_inverter ${name}_exempt [list A $exempt_n]]
}

# Force the mark on each west port
# Each thread's head is compared with the tag before the writeback's thread selects, so that the thread, which
# comes late through hold buffers, passes one gate before the snooped path. The tag and thread nets carry the
# writeback broadcast, so each gets one buffer beside its driver and the new loads hang on the buffer.
proc input_copy {net name} {
  set copy [gate $::copy_buffer $name [list A $net]]
  dict set ::beside [$::block findInst $name] [[net_driver $net] getInst]
  return $copy
}

set reread_all_n [gate $fast_or2 eco1_reread_all_n [list \
  A [pin_net [register u_register_port.u_register_file.control\[2\]] QN] B $control_feedback]]
foreach port {0 1 2} {
  set name eco1_port$port
  set tags {}
  for {set bit 0} {$bit < 7} {incr bit} {
    lappend tags [input_copy [port_logic_net wb${port}_tag\[$bit\]] ${name}_tag_$bit]
  }
  set forced {}
  foreach thread {0 1} {
    set equal {}
    for {set bit 0} {$bit < 7} {incr bit} {
      lappend equal [gate $fast_xor2 ${name}_thread${thread}_equal_$bit [list A [lindex $tags $bit] \
        B [lindex $head_copies($thread) $bit]]]
    }
    set match_low [gate $fast_and4 ${name}_thread${thread}_match_low [list A [lindex $equal 0] B [lindex $equal 1] \
      C [lindex $equal 2] D [lindex $equal 3]]]
    set match_high [gate $fast_and4 ${name}_thread${thread}_match_high [list A [lindex $equal 4] \
      B [lindex $equal 5] C [lindex $equal 6] D [lindex $exempt_bits $thread]]]
    lappend forced [gate $fast_aoi21 ${name}_thread${thread}_forced [list A1 $match_low A2 $match_high \
      B $reread_all_n]]
  }

  # Put the gate between the snooped input and the load mux of snooped_q
  set thread [input_copy [port_logic_net wb${port}_thread] ${name}_thread]
  set thread_n [gate $fast_inverter ${name}_thread_n [list A $thread]]
  # Synthesis may tie the input to more than one pin of the mux cell (an AO32 with A2 and A3 both on it), so every
  # pin moves to the gate, and all must belong to one cell.
  set snooped [port_logic_net wb${port}_snooped]
  set loads [net_loads $snooped]
  set load_cells [lsort -unique [lmap load $loads {[$load getInst] getName}]]
  if {[llength $load_cells] != 1} {
    error "eco1: wb${port}_snooped reaches [llength $load_cells] cells, 1 expected"
  }
  foreach load $loads {
    $load disconnect
  }
  set gated [gate $fast_ao221 ${name}_snooped [list A1 $thread A2 [lindex $forced 1] \
    B1 $thread_n B2 [lindex $forced 0] C $snooped]]
  foreach load $loads {
    $load connect $gated
  }
}

# Placement

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {port} {
  set box [$port getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Points that pull a new cell: the driver of each net that it reads and the loads of each net that it drives
proc pull_points {inst targets} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set others {}
    if {[$iterm isOutputSignal]} {
      set others [net_loads $net]
    } else {
      set driver [net_driver $net]
      if {$driver ne ""} {
        set others [list $driver]
      } else {
        foreach port [$net getBTerms] {
          lappend points [port_center $port]
        }
      }
    }
    foreach other $others {
      set cell [$other getInst]
      if {[dict exists $targets $cell]} {
        lappend points [dict get $targets $cell]
      } elseif {![dict exists $::is_new $cell]} {
        lappend points [inst_center $cell]
      }
    }
  }
  return $points
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Find targets
# The write-data flop and CTRL[4] share their siblings' clock leaves, and the input and head buffers serve one flop
# or port each, so these start beside their siblings. Every other cell goes to the mean of its drivers and loads,
# refined a few times as its new neighbours settle.
set targets [dict create]
foreach {inst sibling} $beside {
  dict set targets $inst [inst_center $sibling]
}
for {set round 0} {$round < 12} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $beside $inst]} {
      continue
    }
    set points [pull_points $inst $targets]
    if {[llength $points] > 0} {
      dict set targets $inst [mean_point $points]
    }
  }
}

# Remove the fill, which finishing puts back
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fill_count
  }
}
remove_fillers
note "removed $fill_count fill cells"

# Legalize the new cells with every other cell locked
foreach inst $new_cells {
  set master [$inst getMaster]
  lassign [dict get $targets $inst] x y
  $inst setOrient R0
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Count the start cells that moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]
      && [dict get $start_cells $name] ne [list [master_of $inst] {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    note "moved [unescape $name]"
  }
}
note "start cells moved $moved"

# Clocks and scan enable

# Name the clock port that reaches a net through buffers and inverters alone
proc ungated_clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] == 1 ? [[lindex $ports 0] getName] : ""}]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst] && ![string match *INV* [master_of $inst]]} {
      return ""
    }
    set net [pin_net $inst A]
  }
  return ""
}

set leaf_nets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst] || ![string match SDF* [master_of $inst]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && ![dict exists $leaf_nets $net]} {
    dict set leaf_nets $net [ungated_clock_port $net]
  }
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Hang each clk flop on the nearest leaf of the ungated tree
proc nearest_leaf {flop clock} {
  set best ""
  foreach {net port} $::leaf_nets {
    if {$port ne $clock} {
      continue
    }
    set span [distance [inst_center [[net_driver $net] getInst]] [inst_center $flop]]
    if {$best eq "" || $span < $best_span} {
      set best $net
      set best_span $span
    }
  }
  if {$best eq ""} {
    error "eco1: no ungated leaf of $clock"
  }
  return $best
}

[$write_data_flop findITerm CLK] connect [pin_net $write_data_template CLK]
foreach flop [list $control_flop {*}$exempt_flops] {
  [$flop findITerm CLK] connect [nearest_leaf $flop clk]
}
foreach flop [dict keys $flop_siblings] {
  [$flop findITerm SE] connect [pin_net [dict get $flop_siblings $flop] SE]
  note [format "clock of %s: %s" [unescape [$flop getName]] [[[$flop findITerm CLK] getNet] getName]]
}

# Scan chains

# Read the released chains
set chains {}
set chain_file [open $base_dir/scan_chains.txt]
while {[gets $chain_file line] >= 0} {
  set words [regexp -inline -all {\S+} $line]
  if {[llength $words] == 0 || [string match #* [lindex $words 0]]} {
    continue
  }
  if {[lindex $words 0] eq "chain"} {
    lappend chains [dict create index [lindex $words 1] fields [lrange $words 2 end] members {}]
  } else {
    set chain [lindex $chains end]
    dict lappend chain members [lindex $words 0]
    lset chains end $chain
  }
}
close $chain_file

proc chain_field {chain key} {
  return [dict get [dict get $chain fields] $key]
}

proc flop_named {name} {
  set inst [$::block findInst [escape $name]]
  if {$inst eq "NULL"} {
    error "eco1: no scan flop $name"
  }
  return $inst
}

# Stitch a flop in after a member, or ahead of the first one with position -1
# Buffers on the way to the next member stay where they are, so the new flop takes over the first pin that the chain
# reaches from the member. The walk back stops at a net with other loads, because repair can share one buffer
# between the scan path and the member's functional loads, and moving that buffer's input would move them too.
proc stitch {chain_number position flop} {
  set chain [lindex $::chains $chain_number]
  set members [dict get $chain members]
  set flop_name [unescape [$flop getName]]
  set output [pin_net $flop QN]
  if {$position < 0} {
    set first [flop_named [lindex $members 0]]
    set input [pin_net $first SI]
    [$first findITerm SI] disconnect
    [$first findITerm SI] connect $output
    [$flop findITerm SI] connect $input
    set members [linsert $members 0 $flop_name]
  } else {
    set member_net [pin_net [flop_named [lindex $members $position]] QN]
    if {$position == [llength $members] - 1} {
      set sink [$::block findBTerm [chain_field $chain scan_out]]
    } else {
      set sink [[flop_named [lindex $members [expr {$position + 1}]]] findITerm SI]
    }
    for {set depth 0} {[$sink getNet] ne $member_net} {incr depth} {
      if {[llength [net_loads [$sink getNet]]] > 1} {
        break
      }
      set driver [net_driver [$sink getNet]]
      if {$depth > 32 || $driver eq "" || ![is_buffer [$driver getInst]]} {
        error "eco1: chain $chain_number does not run from $flop_name's neighbour through buffers alone"
      }
      set sink [[$driver getInst] findITerm A]
    }
    set source [$sink getNet]
    if {[logic_net $source] ne $member_net} {
      error "eco1: chain $chain_number does not run from $flop_name's neighbour through buffers alone"
    }
    $sink disconnect
    $sink connect $output
    [$flop findITerm SI] connect $source
    set members [linsert $members [expr {$position + 1}] $flop_name]
  }
  dict set chain members $members
  lset ::chains $chain_number $chain
  note "stitched $flop_name into chain $chain_number at [lsearch -exact $members $flop_name], length [llength $members]"
}

# Put the write-data flop behind its sibling on the rp_clk chain
set write_data_name [unescape [$write_data_template getName]]
set placed 0
for {set number 0} {$number < [llength $chains]} {incr number} {
  set position [lsearch -exact [dict get [lindex $chains $number] members] $write_data_name]
  if {$position >= 0} {
    stitch $number $position $write_data_flop
    set placed 1
  }
}
if {!$placed} {
  error "eco1: $write_data_name is on no chain"
}

# Put each clk flop behind its sibling on the sibling's chain
# The new flop then drives the scan input of a flop beside it. At the end of a shortest chain, the control flop on
# the base of release 1.5 drove a scan input across the die and broke the slew limit by 3 ps.
foreach flop [list $control_flop {*}$exempt_flops] {
  set sibling_name [unescape [[dict get $flop_siblings $flop] getName]]
  set placed 0
  for {set number 0} {$number < [llength $chains]} {incr number} {
    set position [lsearch -exact [dict get [lindex $chains $number] members] $sibling_name]
    if {$position >= 0} {
      stitch $number $position $flop
      set placed 1
    }
  }
  if {!$placed} {
    error "eco1: $sibling_name is on no chain"
  }
}

# Write the chains
set chain_file [open $flow_dir/scan_chains.txt w]
puts $chain_file "# Scan chains of the released layout with the ECO 1 flops stitched in by flow/eco1.tcl, scan_in side first"
puts $chain_file "# Every scan flop inverts its scan data (SI to QN)"
foreach chain $chains {
  set fields [dict get $chain fields]
  dict set fields length [llength [dict get $chain members]]
  puts $chain_file "chain [dict get $chain index] [join $fields { }]"
  foreach member [dict get $chain members] {
    puts $chain_file "  $member"
  }
}
close $chain_file

# Power the new cells
global_connect

# Report the new cells
set counts [dict create]
foreach inst $new_cells {
  dict incr counts [master_of $inst]
}
foreach master [lsort [dict keys $counts]] {
  note "added [dict get $counts $master] $master"
}
note "added [llength $new_cells] cells"
foreach inst $new_cells {
  lassign [inst_center $inst] x y
  note [format "cell %s %s at %.3f %.3f, %.3f um from the west edge" [unescape [$inst getName]] [master_of $inst] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($x - $die_west) / $dbu}]]
}

# Write the placed edit
write_db $flow_dir/6_1_eco_place.odb
write_def $flow_dir/6_1_eco_place.def

# Routing

# Unroute every net of a new cell
set touched [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "nets rerouted [dict size $touched]"

# Route the changes globally and judge the timing
global_route -end_incremental -verbose
estimate_parasitics -global_routing
read_sdc $sdc_file
set_propagated_clock [all_clocks]
time_summary global_route
west_port_slacks global_route
foreach flop $exempt_flops {
  set pin [sta::db_to_sta_pin [$flop findITerm D]]
  note [format "global_route %s/D setup slack %.1f ps" [unescape [$flop getName]] [get_property $pin slack_max]]
}

# Route in detail
detailed_route \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $report_dir/eco1_drc.rpt \
  -verbose 1
note "drc_markers [detailed_route_num_drvs]"
write_db $flow_dir/6_2_eco_route.odb

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement
set fill_kept 0
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fill_count
    set name [$inst getName]
    if {[dict exists $start_cells $name]
        && [dict get $start_cells $name] eq [list [master_of $inst] {*}[$inst getLocation] [$inst getOrient]]} {
      incr fill_kept
    }
  }
}
note "placed $fill_count fill cells, $fill_kept of them as released"

# Write the database before extraction, which drops the router's patches
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v

# Extract and time the functional mode on the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_spef -corner slow $flow_dir/6_final.spef
read_spef -corner fast $flow_dir/6_final.spef
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
set_propagated_clock [all_clocks]
time_summary final

# Swap threshold voltages on late paths
# The new logic reads late nets of the base, and a base layout built after the edit was planned can leave those
# paths a few ps short on the extracted wires. A cell of another threshold voltage has the same footprint and pins,
# so no cell moves, no wire changes and the extracted parasitics still hold. The database is written again after.
set swap_margin 10
if {[sta::worst_slack -max] < $swap_margin} {
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before $inst [master_of $inst]
  }
  set_dont_use $dont_use_cells
  repair_timing -setup -setup_margin $swap_margin -match_cell_footprint -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_buffer_removal -skip_size_down -skip_last_gasp {*}$swap_options
  set swapped 0
  foreach inst [$block getInsts] {
    if {[dict exists $masters_before $inst] && [dict get $masters_before $inst] ne [master_of $inst]} {
      note "swapped [unescape [$inst getName]] from [dict get $masters_before $inst] to [master_of $inst]"
      incr swapped
    }
  }
  note "swapped $swapped cells"
  write_db $flow_dir/6_final.odb
  write_def $flow_dir/6_final.def
  write_verilog $flow_dir/6_final.v
  time_summary swapped
}
west_port_slacks final
foreach flop $exempt_flops {
  set pin [sta::db_to_sta_pin [$flop findITerm D]]
  note [format "final %s/D setup slack %.1f ps" [unescape [$flop getName]] [get_property $pin slack_max]]
}

# Report as the released layout was reported
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $report_dir/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $report_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt
file delete -force $report_dir/6_final_clock.rpt
report_clock_groups clk $report_dir/6_final_clock.rpt
report_clock_latency -digits 1 > $report_dir/6_final_latency.rpt
set final_summary [open $report_dir/6_final_summary.rpt w]
puts $final_summary [format "setup_wns_ns %.4f" [expr {[sta::worst_slack -max] / 1000.0}]]
puts $final_summary [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
puts $final_summary [format "hold_wns_ns %.4f" [expr {[sta::worst_slack -min] / 1000.0}]]
close $final_summary
report_wns
report_tns
report_design_area
close $summary

# Stop on a miss
# The wires are final by now, so a miss is left for a repair by hand rather than patched over.
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  error "eco1: the routed edit misses setup or hold, see $report_dir/eco1_summary.rpt"
}
