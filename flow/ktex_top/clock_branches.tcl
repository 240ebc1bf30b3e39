# PARTITION CLOCK PINS
# A partition clocks its registers one clock-tree path (from its Liberty view) after its clk pin.
# On the builder's macro tree the four pins would sit with the clock gates, and the gates would be
# delayed to match, so the pins are taken off before the tree is built. They then get a tree of
# their own along the spine: one buffer at the spine's centre, one above each partition column,
# and the two pins of that column below it.
proc detach_partition_clocks {block} {
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "ktex_pixel"} continue
        set pin [$inst findITerm clk]
        lappend pins $pin
        $pin disconnect
    }
    if {[llength $pins] != 4} { error "cts: expected 4 partition clock pins, found [llength $pins]" }
    return $pins
}

proc place_clock_buffer {block cell name x y input output_name} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block $output_name]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

proc attach_partition_clocks {block pins source cell} {
    set columns {}
    set xs {}
    set ys {}
    foreach pin $pins {
        set box [$pin getBBox]
        set x [expr {[$box xCenter] / 1000.0}]
        lappend xs $x
        lappend ys [expr {[$box yCenter] / 1000.0}]
        dict lappend columns [expr {round($x)}] $pin
    }
    set spine_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set centre [place_clock_buffer $block $cell clkbuf_partition_centre $centre_x $spine_y $source clknet_partition_centre]
    set index 0
    dict for {column column_pins} $columns {
        set tap [place_clock_buffer $block $cell clkbuf_partition_$index $column $spine_y $centre clknet_partition_$index]
        foreach pin $column_pins { $pin connect $tap }
        incr index
    }
}

# Mean of the partition's own clock-tree path at the slow corner, from its Liberty view.
proc partition_insertion {library} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
            error "cts: no $type in $library"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Late arrivals at the slow corner.
proc report_partition_clocks {pins library} {
    set insertion [partition_insertion $library]
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
        incr count
    }
    puts [format "cts: top registers at %.1f ps on average" [expr {$sum / $count}]]
    foreach pin $pins {
        set name "[[$pin getInst] getName]/clk"
        set arrival [get_property [get_pins $name] arrival_max_rise]
        puts [format "cts: %s at %.1f ps, its registers at %.1f ps on average" $name $arrival [expr {$arrival + $insertion}]]
    }
}
