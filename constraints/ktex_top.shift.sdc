# CLOCK
create_clock -name tclk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks tclk]
set_clock_uncertainty -hold 8 [get_clocks tclk]

# AUTOMOTIVE SET-UP
source build/automotive/ktex_top.tcl

# PORT ELECTRICALS
set_load 10 [all_outputs]
# The abstract views are written without drivers, because write_timing_model counts the clock driver into every arc.
if {![info exists ::ktex_abstract]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
# Flat timing of the top with its partitions' netlists names the register that the top alone
# would choose here.
if {[info exists ::ktex_port_reference]} {
    set outside [list -clock tclk -reference_pin [get_pins $::ktex_port_reference]]
} else {
    set outside [at_mean_arrival tclk]
}

# SCAN
# scan_en reaches every scan flop and clock gate, so it gets a fifth of the shift period.
set_input_delay {*}$outside -max 2000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# CAPTURE THROUGH FUNCTIONAL PORTS
set_input_delay {*}$outside -max 364 [get_ports {rst_n west_valid west_type[*] west_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n west_valid west_type[*] west_data[*]}]
set_output_delay {*}$outside -max 455 [get_ports {east_valid east_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {east_valid east_data[*]}]
