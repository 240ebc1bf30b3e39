# CLOCK
create_clock -name sclk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks sclk]
set_clock_uncertainty -hold 8 [get_clocks sclk]

# AUTOMOTIVE SET-UP
source build/automotive/ktex_top.tcl

# MODE
# Scan shift is off in functional mode, so the scan multiplexers and clock gate test enables stay on their functional inputs.
set_case_analysis 0 [get_ports scan_en]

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
    set outside [list -clock sclk -reference_pin [get_pins $::ktex_port_reference]]
} else {
    set outside [at_mean_arrival sclk]
}

# WEST BUS
# The texture cache abuts the west edge.
set_input_delay {*}$outside -max 364 [get_ports {west_valid west_type[*] west_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {west_valid west_type[*] west_data[*]}]

# EAST BUS
set_output_delay {*}$outside -max 455 [get_ports {east_valid east_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {east_valid east_data[*]}]

# RESET AND SCAN
set_input_delay {*}$outside -max 364 [get_ports {rst_n scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_in[*]}]

# Scan outputs feed only the test controller, which samples them in shift mode, and in the layout
# each passes an AND with scan_en. In functional mode they keep 100 ps for the chip's test pads.
set_output_delay {*}$outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
