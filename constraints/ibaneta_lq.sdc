# Ibaneta-LQ constraints

# Select the mode
# Sign-off sets SIGNOFF_MODE to func or shift. The implementation flow sets it to flow, which times the functional
# clocks with scan_en left free, so that placement and repair also see the shift paths.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "ibaneta_lq.sdc: unknown mode '$mode' (func, shift or flow)"
}

set func_period 1111
set shift_period 10000
set register_port_period 10000

# Core clock
if {$mode eq "shift"} {
    set core_period $shift_period
} else {
    set core_period $func_period
}
create_clock -name clk -period $core_period [get_ports clk]

# Register port clock
create_clock -name rp_clk -period $register_port_period [get_ports rp_clk]

# Uncertainty
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable
if {$mode eq "func"} {
    # Hold scan_en low in functional mode, so that only the functional paths of the scan flops are timed.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Hold scan_en high in shift mode, so that the chains are timed and the clock gates pass the clock.
    set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Register file macro
# The macro has a typical view only, so its delays get 10% at every corner in place of the 5% of the cells, and its
# setup and hold checks grow by 10%. A cell delay derate leaves the checks as the view gives them.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_32x46]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set register_port_reference [at_mean_arrival rp_clk]

# West: writebacks and the re-read
set west_ports {wb0_* wb1_* wb2_* rrq_* rrs_*}
set west_inputs [get_ports -filter "direction == input" $west_ports]
set west_outputs [get_ports -filter "direction == output" $west_ports]
set_input_delay {*}$core_reference -max 445 $west_inputs
set_input_delay {*}$core_reference -min 0 $west_inputs
set_output_delay {*}$core_reference -max 445 $west_outputs
set_output_delay {*}$core_reference -min 0 $west_outputs

# North: stores and snoops
set north_ports {st0_* st1_* sn_*}
set north_inputs [get_ports -filter "direction == input" $north_ports]
set north_outputs [get_ports -filter "direction == output" $north_ports]
set_input_delay {*}$core_reference -max 500 $north_inputs
set_input_delay {*}$core_reference -min 0 $north_inputs
set_output_delay {*}$core_reference -max 500 $north_outputs
set_output_delay {*}$core_reference -min 0 $north_outputs

# South: rename, retirement, flushes, credits and clears
set south_ports {al0_* al1_* rt0_* rt1_* fl0_* fl1_* cr0_* cr1_* cl0_* cl1_*}
set south_inputs [get_ports -filter "direction == input" $south_ports]
set south_outputs [get_ports -filter "direction == output" $south_ports]
set_input_delay {*}$core_reference -max 555 $south_inputs
set_input_delay {*}$core_reference -min 0 $south_inputs
set_output_delay {*}$core_reference -max 555 $south_outputs
set_output_delay {*}$core_reference -min 0 $south_outputs

# East: register port
set register_port_inputs [get_ports {rp_req rp_write rp_addr* rp_wdata*}]
set register_port_outputs [get_ports {rp_ack rp_rdata*}]
set_input_delay {*}$register_port_reference -max 5000 $register_port_inputs
set_input_delay {*}$register_port_reference -min 0 $register_port_inputs
set_output_delay {*}$register_port_reference -max 5000 $register_port_outputs
set_output_delay {*}$register_port_reference -min 0 $register_port_outputs

# East: scan
# Chain 7 holds the rp_clk flops and the other chains the clk flops. A scan port gets half of its clock period.
set core_scan_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference -max [expr {$core_period / 2.0}] $core_scan_ports
set_input_delay {*}$core_reference -min 0 $core_scan_ports
set_output_delay {*}$core_reference -max [expr {$core_period / 2.0}] $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_input_delay {*}$register_port_reference -max [expr {$register_port_period / 2.0}] [get_ports {scan_in[7]}]
set_input_delay {*}$register_port_reference -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_port_reference -max [expr {$register_port_period / 2.0}] [get_ports {scan_out[7]}]
set_output_delay {*}$register_port_reference -min 0 [get_ports {scan_out[7]}]
if {$mode eq "flow"} {
    # Time scan_en against clk in the flow, where it is left free so that the shift paths get hold repair. It takes no
    # reference pin, because it reaches the clock gates ahead of that register.
    set_input_delay -clock clk -max 0 [get_ports scan_en]
    set_input_delay -clock clk -min 0 [get_ports scan_en]
    # Repair no hold on scan_en, which is static in every sign-off mode.
    set_false_path -hold -from [get_ports scan_en]
    # Bound scan_en into the rp_clk flops to one core cycle, in place of a path between two unrelated clocks.
    set_max_delay -ignore_clock_latency $func_period -from [get_ports scan_en] -to [get_clocks rp_clk]
}

# Resets
# rst_n and rp_rst_n are asserted asynchronously and released through the reset synchronizers, whose first stage may
# go metastable on release. Bound the wire from the pin to the synchronizers to one core cycle and leave removal to
# the synchronizers.
set crossing_bound $func_period
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n rp_rst_n}]
set_false_path -hold -from [get_ports {rst_n rp_rst_n}]

# Register port request into clk
# request_q is sampled by the two-flop synchronizer in the clk domain. Bound the wire to one core cycle so that a
# request reaches the first stage within the cycle in which it is seen, and leave hold to the synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound \
    -from [get_cells u_register_port.request_q*] -to [get_pins u_register_port.u_request_sync.first_stage*/D]
set_false_path -hold \
    -from [get_cells u_register_port.request_q*] -to [get_pins u_register_port.u_request_sync.first_stage*/D]

# Register port acknowledge into rp_clk
# ack_q is sampled by the two-flop synchronizer in the rp_clk domain, bounded in the same way.
set_max_delay -ignore_clock_latency $crossing_bound \
    -from [get_cells u_register_port.ack_q*] -to [get_pins u_register_port.u_ack_sync.first_stage*/D]
set_false_path -hold \
    -from [get_cells u_register_port.ack_q*] -to [get_pins u_register_port.u_ack_sync.first_stage*/D]

# Register port address, write and write data into clk
# These rp_clk registers load at the same edge as request_q and hold still while the request is high, and the clk
# side reads them only after the request has passed its synchronizer. Bound them like the request, so that they settle
# no later than the request reaches its first stage.
set register_port_command [get_cells {u_register_port.write_q* u_register_port.address_q* u_register_port.write_data_q*}]
set_max_delay -ignore_clock_latency $crossing_bound -from $register_port_command -to [get_clocks clk]
set_false_path -hold -from $register_port_command -to [get_clocks clk]

# Register port read data into rp_clk
# read_data_q is loaded at the edge at which ack_q rises and holds still until the next access, and rdata_q loads it
# only after the acknowledge has passed its synchronizer. Bound it like the acknowledge.
set register_port_read_data [get_cells u_register_port.read_data_q*]
set_max_delay -ignore_clock_latency $crossing_bound \
    -from $register_port_read_data -to [get_pins u_register_port.rdata_q*/D]
set_false_path -hold -from $register_port_read_data -to [get_pins u_register_port.rdata_q*/D]
