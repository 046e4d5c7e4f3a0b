# Top timing common to all modes

# Clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock slew
# One target for every pin of the clock tree, the slices' clock pins included, at every corner: the
# sign-off's limit on clock pins at the typical corner, which the tree meets at the slow corner too.
set_max_transition -clock_path 60 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files inside the slices have a typical view only. They are seen here only where the
# slices are read flat, and then carry twice the cell derate.
set register_files [get_lib_cells -quiet */fakeregfile_*]
if {[llength $register_files]} {
    set_timing_derate -early -cell_delay 0.90 $register_files
    set_timing_derate -late -cell_delay 1.10 $register_files
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Port reference
# Budgets count from the mean clock arrival at the top's registers. Flat timing reads the slices'
# registers too, so it names the register that the top alone gives, in port_reference(CLOCK).
proc port_edge {clock} {
    if {[info exists ::port_reference($clock)]} {
        return [list -clock $clock -reference_pin [get_pins $::port_reference($clock)]]
    }
    return [at_mean_arrival $clock]
}

# Channelizer lanes
set lane_edge [port_edge $core_clock]
set_input_delay {*}$lane_edge -max 450 [get_ports lane_in_*]
set_input_delay {*}$lane_edge -min 0 [get_ports lane_in_*]

# Demapper lanes
set_output_delay {*}$lane_edge -max 400 [get_ports lane_out_*]
set_output_delay {*}$lane_edge -min 0 [get_ports lane_out_*]

# Register port, 45% of its clock's period outside: 4.5 ns on reg_clk, 2.25 ns on the shift clock
set register_edge [port_edge $register_clock]
set register_budget [expr {0.45 * [get_property [get_clocks $register_clock] period]}]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_edge -max $register_budget $register_inputs
set_input_delay {*}$register_edge -min 0 $register_inputs
set_output_delay {*}$register_edge -max $register_budget $register_outputs
set_output_delay {*}$register_edge -min 0 $register_outputs

# Scan ports, a fifth of the cycle outside
set scan_budget [expr {[get_property [get_clocks $core_clock] period] / 5}]
set_input_delay {*}$lane_edge -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$lane_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$lane_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$lane_edge -min 0 [get_ports scan_out*]

# Resets
# rst_n and reg_rst_n are asserted asynchronously and released through a synchronizer in their
# own domain. Bound their wires to one core cycle and drop hold, which an asynchronous pin cannot have.
set_max_delay -ignore_clock_latency $::env(CORE_PERIOD_PS) -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
