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

# STORE CLOCKS
# The store macros hold every input for 50 ps. Each macro's clock pin gets a buffer beside it, fed
# from the clock port's buffer, and delay buffers are added ahead of that buffer until the pin is
# clocked a set lead before the mean of the top's registers. The palette register beside the store
# drives the write data over a short path that can give up the lead, and the write data then
# needs no hold buffers.
proc attach_store_clocks {block pins source cell} {
    set index 0
    foreach pin $pins {
        set box [$pin getBBox]
        set net [place_clock_buffer $block $cell clkbuf_store_$index [expr {[$box xCenter] / 1000.0}] \
            [expr {[$box yCenter] / 1000.0}] $source clknet_store_$index]
        $pin connect $net
        incr index
    }
}

# BRANCH DELAY
# Delay buffers go ahead of a branch's buffer while the branch's latest sink arrives more than
# half a buffer's delay early. Arrivals are late ones at the slow corner.
proc pin_arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

proc register_mean {block} {
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set sum [expr {$sum + [pin_arrival [$inst getName]/CLK]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# Each pass lines the chain up between the newest buffer's driver and the branch's buffer. After
# the first pass that driver is the chain's own previous buffer, so the chain closes up within
# 2 um of the branch's buffer (release run R13), and the wire from the port buffer is repeated by
# repair_clock_nets instead. Spread from its real source, each chain net ran about 5 um below the
# trunk layers and the top's clock-routing exceptions rose by 211 (trial X32), so this placement
# is kept.
proc spread_chain {block buffer_name count} {
    set branch [$block findInst $buffer_name]
    set first [$block findInst ${buffer_name}_delay[expr {$count - 1}]]
    set source [[[[$first findITerm A] getNet] getFirstOutput] getInst]
    set source_box [$source getBBox]
    set branch_box [$branch getBBox]
    for {set index 0} {$index < $count} {incr index} {
        set fraction [expr {double($count - $index) / ($count + 1)}]
        set x [expr {[$source_box xMin] + $fraction * ([$branch_box xMin] - [$source_box xMin])}]
        set y [expr {[$source_box yMin] + $fraction * ([$branch_box yMin] - [$source_box yMin])}]
        [$block findInst ${buffer_name}_delay$index] setLocation [expr {round($x)}] [expr {round($y)}]
    }
}

proc delay_branch {block buffer_name sink_names offset target cell {trim_cell ""}} {
    set index 0
    set step 16.0
    while 1 {
        if {$index > 0} { spread_chain $block $buffer_name $index }
        estimate_parasitics -placement
        set arrival [tcl::mathfunc::max {*}[lmap name $sink_names {pin_arrival $name}]]
        set arrival [expr {$arrival + $offset}]
        # The chain stops at the arrival nearest the target: one more buffer is added only while
        # it would land closer, judged by the step the last buffer gave.
        if {$index > 0} { set step [expr {max($arrival - $previous, 1.0)}] }
        if {$arrival + $step / 2.0 >= $target || $index >= 24} break
        set previous $arrival
        set buffer [$block findInst $buffer_name]
        set input [$buffer findITerm A]
        set box [$buffer getBBox]
        set net [place_clock_buffer $block $cell ${buffer_name}_delay$index [expr {[$box xMin] / 1000.0}] \
            [expr {[$box yMin] / 1000.0}] [$input getNet] clknet_${buffer_name}_delay$index]
        $input disconnect
        $input connect $net
        incr index
    }
    # TRIM
    # A chain buffer gives about 10 ps at SS, as wide as most of the store lead's tolerance. Where
    # a trim cell is named, the chain's buffers are then swapped to it one at a time, each adding
    # a few picoseconds, while the next swap would land nearer the target.
    set trimmed 0
    if {$trim_cell ne "" && $index > 0} {
        set fine 4.0
        while {$trimmed < $index && $arrival + $fine / 2.0 < $target} {
            replace_cell [get_cells ${buffer_name}_delay$trimmed] [lindex [get_lib_cells $trim_cell] 0]
            estimate_parasitics -placement
            set previous $arrival
            set arrival [expr {[tcl::mathfunc::max {*}[lmap name $sink_names {pin_arrival $name}]] + $offset}]
            set fine [expr {max($arrival - $previous, 0.5)}]
            incr trimmed
        }
    }
    puts [format "cts: %s at %.1f ps with %d delay buffers (%d trimmed, last step %.1f ps), target %.1f ps" \
        $buffer_name $arrival $index $trimmed $step $target]
}

proc report_partition_clocks {pins library} {
    set insertion [partition_insertion $library]
    puts [format "cts: top registers at %.1f ps on average" [register_mean [ord::get_db_block]]]
    foreach pin $pins {
        set name "[[$pin getInst] getName]/clk"
        set arrival [pin_arrival $name]
        puts [format "cts: %s at %.1f ps, its registers at %.1f ps on average" $name $arrival [expr {$arrival + $insertion}]]
    }
}
