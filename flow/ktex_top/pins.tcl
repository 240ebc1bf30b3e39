# PINS
# The palette slices of west_data enter beside their store pair (bits 0 to 255 for the north pair,
# 256 to 511 for the south pair), so that the palette register and the store's write multiplexers
# stay in the west strip's corners. The other inputs enter at the spine, the clock, reset and scan
# enable in its middle. Results and scan outputs leave on the east edge. Sides and regions are
# found from the placed macros and partitions.
set pin_block [ord::get_db_block]
set north_store {}
set south_store {}
set partition_tops {}
set partition_bottoms {}
set core_middle [expr {([[$pin_block getCoreArea] yMin] + [[$pin_block getCoreArea] yMax]) / 2000.0}]
foreach inst [$pin_block getInsts] {
    set box [$inst getBBox]
    set low [expr {[$box yMin] / 1000.0}]
    set high [expr {[$box yMax] / 1000.0}]
    switch [[$inst getMaster] getName] {
        fakeram_256x128 {
            if {$low > $core_middle} { lappend north_store $low $high } else { lappend south_store $low $high }
        }
        ktex_pixel {
            if {$low > $core_middle} { lappend partition_bottoms $low } else { lappend partition_tops $high }
        }
    }
}
set spine_low [tcl::mathfunc::max {*}$partition_tops]
set spine_high [tcl::mathfunc::min {*}$partition_bottoms]

proc bit_ports {bus first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$bus\[$bit\]" }
    return [get_ports $names]
}

set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_en}] \
    -region "left:[expr {$spine_low + 15}]-[expr {$spine_high - 15}]"
set_io_pin_constraint -pin_names [bit_ports west_data 0 255] \
    -region "left:[tcl::mathfunc::min {*}$north_store]-[tcl::mathfunc::max {*}$north_store]"
set_io_pin_constraint -pin_names [bit_ports west_data 256 511] \
    -region "left:[tcl::mathfunc::min {*}$south_store]-[tcl::mathfunc::max {*}$south_store]"
set_io_pin_constraint -pin_names [concat [get_ports {west_valid west_type[*] scan_in[*]}] [bit_ports west_data 512 703]] \
    -region "left:$spine_low-$spine_high"
set_io_pin_constraint -pin_names [get_ports {east_valid east_data[*] scan_out[*]}] -region "right:*"
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 0.096
