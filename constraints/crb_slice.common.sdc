# Slice timing common to all modes

# Clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock slew
# One target for every pin of the clock tree, at every corner: the sign-off's limit on clock pins at
# the typical corner, which the tree meets at the slow corner too.
set_max_transition -clock_path 60 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Port drivers and loads
# The slice's timing views are written without the drivers, which would count into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival at the slice registers
source /opt/signoff/sdc.tcl
set port_edge [at_mean_arrival $port_clock]
set data_inputs [get_ports {rst_n in_* cfg_valid cfg_write cfg_addr* cfg_wdata* aid_seed_* bist_mode bist_clear bist_read bist_write bist_addr* bist_data scan_in*}]

set_input_delay {*}$port_edge -max 400 $data_inputs
set_input_delay {*}$port_edge -min 0 $data_inputs
set_output_delay {*}$port_edge -max 450 [all_outputs]
set_output_delay {*}$port_edge -min 0 [all_outputs]
