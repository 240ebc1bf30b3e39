source flow/setup.tcl
read_db $build/$level/5_place.odb
read_constraints
estimate_parasitics -placement

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well before their registers.
# Their clock pins are taken off the net here and hung on the register tree after it is built.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    lappend memory_clocks $pin [[$pin getNet] getName]
    $pin disconnect
}

# At the top the store macros and partitions get branches of their own after the tree is built.
if {$level eq "ktex_top"} {
    source flow/ktex_top/clock_branches.tcl
    set store_pins [lmap {pin net_name} $memory_clocks {set pin}]
    set memory_clocks {}
    set partition_pins [detach_partition_clocks $block]
}

# CLOCK TREE
set_routing_layers -signal M2-$top_routing_layer -clock [join $::ktex_clock_trunk_layers -]
repair_clock_inverters
# The clock gates form the macro tree. One wide cluster for them keeps that tree shallow.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -macro_clustering_size $clock_macro_cluster_size -macro_clustering_max_diameter $clock_macro_cluster_diameter \
    -balance_levels -repair_clock_nets {*}$clock_tree_options

# LONG LEAVES
# The builder splits a line of registers along one axis only, so the leaves of the top's east
# output registers reached 190 um and 104 ps at SS in run R4. A leaf whose pins span more than
# clock_net_span (half perimeter) is cut in halves along its longer side until each part fits,
# and every part but the first gets a copy of the leaf buffer on the same input net. No level is
# added, so the tree stays balanced. The nets that feed leaf buffers are split the same way at
# clock_feed_span, where a buffer drives the net above, since a part's wire moves up to that net.
# Fed by a clock gate, such a net's copies took the gate's output to 368 ps, and splitting every
# trunk net raised the mean latency by 79 ps.
proc clock_net_parts {points span} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] < 2 || $width + $height <= $span} { return [list $points] }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clock_net_parts [lrange $sorted 0 $half-1] $span] [clock_net_parts [lrange $sorted $half end] $span]]
}

# 0 for a leaf, 1 for a net that feeds only leaf buffers, 2 above.
proc clock_net_level {net} {
    set level 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set level [expr {max($level, 1 + [clock_net_level $output])}]
        if {$level > 1} break
    }
    return $level
}

proc split_clock_net {block net span} {
    set driver [$net getFirstOutput]
    set master [[$driver getInst] getMaster]
    set points {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { set x [[$iterm getBBox] xCenter]; set y [[$iterm getBBox] yCenter] }
        lappend points [list $iterm $x $y]
    }
    set parts [clock_net_parts $points [expr {round($span * 1000)}]]
    set input [[[$driver getInst] findITerm A] getNet]
    set index 0
    foreach part $parts {
        set x [expr {round([tcl::mathop::+ {*}[lmap point $part {lindex $point 1}]] / double([llength $part]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $part {lindex $point 2}]] / double([llength $part]))}]
        if {$index == 0} {
            set buffer [$driver getInst]
        } else {
            set buffer [odb::dbInst_create $block $master "[$net getName]_copy$index"]
            [$buffer findITerm A] connect $input
            set part_net [odb::dbNet_create $block "[$net getName]_part$index"]
            $part_net setSigType CLOCK
            if {[$net getNonDefaultRule] ne "NULL"} { $part_net setNonDefaultRule [$net getNonDefaultRule] }
            [$buffer findITerm Y] connect $part_net
            foreach point $part {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $part_net
            }
        }
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        incr index
    }
    return [expr {[llength $parts] - 1}]
}

if {[info exists clock_net_span]} {
    set copies {0 0 1 0}
    foreach {net_level span} [list 0 $clock_net_span 1 $clock_feed_span] {
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
            if {[clock_net_level $net] != $net_level} continue
            if {$net_level == 1} {
                set feed [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
                if {$feed eq "NULL" || ![string match BUF* [[[$feed getInst] getMaster] getName]]} continue
            }
            dict incr copies $net_level [split_clock_net $block $net $span]
        }
    }
    global_connect
    puts "cts: [dict get $copies 0] leaf buffer copies, [dict get $copies 1] copies on nets that feed leaves"
}

# LONG ROOTS
# Copies on a net that feeds leaves move its wire up to the net above, and a gate's branch has no
# buffer above that net to split. In run R8 three such nets spread their loads over 190 to 230 um
# from a BUFx12 in the middle, and the far loads read 65 to 76 ps at SS. A clock net above the
# leaves whose loads span more than clock_root_span (half perimeter) is split at clock_feed_span as
# well, and the cell that drives its copies is swapped for a stronger one of the same kind: a
# buffer for clock_feed_buffer, a clock gate for clock_feed_gate. The tree gains no level. The
# nets are chosen before any is split, since a split spreads the loads of the net above.
proc clock_net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} { return 0.0 }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}

set staged_feeds {}
if {[info exists clock_root_span]} {
    set long_roots {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        if {[clock_net_level $net] < 1} continue
        if {[clock_net_span $net] > $clock_root_span} { lappend long_roots $net }
    }
    foreach net $long_roots {
        set span [clock_net_span $net]
        set feed [[[[$net getFirstOutput] getInst] findITerm A] getNet]
        set feed [expr {$feed eq "NULL" ? "NULL" : [$feed getFirstOutput]}]
        set stronger ""
        if {$feed ne "NULL"} {
            set feed_cell [[[$feed getInst] getMaster] getName]
            if {[string match BUF* $feed_cell]} { set stronger $clock_feed_buffer }
            if {[string match ICG* $feed_cell]} { set stronger $clock_feed_gate }
        }
        if {$stronger eq ""} {
            puts [format "cts: %s over %.1f um left whole, no buffer or clock gate drives it" [$net getName] $span]
            continue
        }
        set parts [expr {[split_clock_net $block $net $clock_feed_span] + 1}]
        [$feed getInst] swapMaster [[ord::get_db] findMaster $stronger]
        puts [format "cts: %s over %.1f um in %d parts, %s now %s" [$net getName] $span $parts [[$feed getInst] getName] $stronger]
        lappend staged_feeds [$feed getInst]
    }
    global_connect
}

# ROOT STAGES
# The cut moves the copies' wire up to the feed cell's net. In trial X28 a clock gate at the middle
# of pixel 2's output copies drove them over 183 um of M6 and its far copy read 65.5 ps at SS, and
# the clk_regs root's BUFx24 stood 103 um from five copies at the west edge, which read 63.7 ps
# though the buffer's own output read 27.3 ps: both wire-bound. Each such feed net therefore gets
# one stage of clock_feed_buffer: its loads are parted at the widest gap along the longer side,
# and each part's buffer stands halfway between the feed cell and the part's centre, so no wire
# runs the whole way. Every load of the net gains the same one level, so the branch stays balanced.
# The buffer and its net are named apart: with one name for both, the SPEF's name map held the
# name twice and its reader left the net without parasitics.
proc clock_root_stage {block inst cell} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
    set points {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $points] < 2} { return 0 }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted $i-1 $axis]}]
        if {$gap > $widest} { set widest $gap; set cut $i }
    }
    set master [[ord::get_db] findMaster $cell]
    set origin [$inst getBBox]
    set index 0
    foreach part [list [lrange $sorted 0 $cut-1] [lrange $sorted $cut end]] {
        set part_xs [lmap point $part {lindex $point 1}]
        set part_ys [lmap point $part {lindex $point 2}]
        set centre_x [expr {([tcl::mathfunc::min {*}$part_xs] + [tcl::mathfunc::max {*}$part_xs]) / 2}]
        set centre_y [expr {([tcl::mathfunc::min {*}$part_ys] + [tcl::mathfunc::max {*}$part_ys]) / 2}]
        set x [expr {(([$origin xMin] + [$origin xMax]) / 2 + $centre_x) / 2}]
        set y [expr {(([$origin yMin] + [$origin yMax]) / 2 + $centre_y) / 2}]
        set buffer [odb::dbInst_create $block $master "[$net getName]_stagebuf$index"]
        [$buffer findITerm A] connect $net
        set part_net [odb::dbNet_create $block "[$net getName]_stage$index"]
        $part_net setSigType CLOCK
        if {[$net getNonDefaultRule] ne "NULL"} { $part_net setNonDefaultRule [$net getNonDefaultRule] }
        [$buffer findITerm Y] connect $part_net
        foreach point $part {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $part_net
        }
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        puts [format "cts: %s stage %d at (%.1f, %.1f) for %d loads" [$net getName] $index [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $part]]
        incr index
    }
    return $index
}

if {[llength $staged_feeds]} {
    foreach inst $staged_feeds { clock_root_stage $block $inst $clock_feed_buffer }
    global_connect
}

# CLOCK PORT BUFFER
# Where the root buffer stands far from the clock pin, the port's driver would see the whole wire.
# A buffer beside the pin then drives it.
if {$clock_port_buffer ne ""} {
    set port_box [[$block findBTerm clk] getBBox]
    set core [$block getCoreArea]
    set port_x [expr {min(max([$port_box xCenter], [$core xMin]), [$core xMax]) / 1000.0}]
    set port_y [expr {min(max([$port_box yCenter], [$core yMin]), [$core yMax]) / 1000.0}]
    insert_buffer -buffer_cell $clock_port_buffer -net clk -location [list $port_x $port_y] \
        -buffer_name clkbuf_port -net_name clknet_port
}

# MACROS ONTO LEAVES
# Each SRAM gets a leaf buffer of its own, driven from the net a set number of levels above the
# leaf that clocks the nearest register on the SRAM's own clock. The levels skipped stand for the
# SRAM's buffer and its long wire, so the SRAM is clocked about when its registers are. That register is found by
# following the tree's buffers down from the SRAM's old net. Clock gates end the search, since a
# gated leaf would change what the SRAM sees.
proc ungated_registers {net} {
    set registers {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match SDF* [$master getName]]} {
                lappend registers $iterm
            } elseif {[string match BUF* [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return $registers
}

set index 0
set memory_nets {}
set memory_parents {}
foreach {pin net_name} $memory_clocks {
    set pin_x [[$pin getBBox] xCenter]
    set pin_y [[$pin getBBox] yCenter]
    set best ""
    set best_distance 1e30
    foreach register [ungated_registers [$block findNet $net_name]] {
        set x [[$register getBBox] xCenter]
        set y [[$register getBBox] yCenter]
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $register
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cts: no register on $net_name for [[$pin getInst] getName]" }
    set parent [$best getNet]
    for {set step 0} {$step < $clock_memory_levels} {incr step} {
        set driver [$parent getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set parent [[[$driver getInst] findITerm A] getNet]
    }
    $pin connect $parent
    set macro_name [[$pin getInst] getName]
    set location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]]
    insert_buffer -buffer_cell $clock_leaf_buffer -load_pins [get_pins $macro_name/clk] -location $location \
        -buffer_name clkbuf_memory_$index -net_name clknet_memory_$index
    lappend memory_nets [[$pin getNet] getName]
    dict lappend memory_parents [$parent getName] [[$pin getNet] getFirstOutput]
    incr index
    puts "cts: $macro_name from $net_name to a buffer on [$parent getName], register [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

# MEMORY BRANCHES
# In the partition the SRAMs' buffers stand in the clock pin rows at the top of the channels, up
# to 120 um apart and 50 um above the net that feeds them. They are buffered in groups of four,
# west to east, and the group buffers again, until one buffer drives the branch.
if {$level eq "ktex_pixel"} {
    dict for {parent_name outputs} $memory_parents {
        set inputs {}
        foreach output $outputs {
            set input [[$output getInst] findITerm A]
            lappend inputs [list $input [expr {[[$input getBBox] xCenter] / 1000.0}] [expr {[[$input getBBox] yCenter] / 1000.0}]]
        }
        while {[llength $inputs] > 1} {
            set inputs [lsort -real -index 1 $inputs]
            set drivers {}
            for {set first 0} {$first < [llength $inputs]} {incr first 4} {
                set group [lrange $inputs $first [expr {$first + 3}]]
                set loads {}
                set x 0.0
                set y 0.0
                foreach entry $group {
                    lassign $entry input input_x input_y
                    lappend loads [$input getName]
                    set x [expr {$x + $input_x / [llength $group]}]
                    set y [expr {$y + $input_y / [llength $group]}]
                }
                insert_buffer -buffer_cell $clock_leaf_buffer -load_pins [get_pins $loads] -location [list $x $y] \
                    -buffer_name clkbuf_memory_branch -net_name clknet_memory_branch
                set buffer [[[[lindex $group 0 0] getNet] getFirstOutput] getInst]
                lappend drivers [list [$buffer findITerm A] $x $y]
                puts "cts: [llength $loads] SRAM clock loads on $parent_name behind one buffer at [format "%.1f %.1f" $x $y]"
            }
            set inputs $drivers
        }
    }

    # Each buffer takes the free site in the clock pin rows nearest to where it was asked for, with
    # the trunk cells' padding to the taps and its neighbours, and is fixed there. The rows' blockage
    # is then cut back to the free sites around the buffers.
    set taken {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_memory_* [$inst getName]]} continue
        lassign [$inst getLocation] want_x want_y
        set width [[$inst getMaster] getWidth]
        set best ""
        set best_distance 1e30
        foreach row [$block getRows] {
            if {![string match clock_row_* [$row getName]]} continue
            set row_box [$row getBBox]
            set site_width [[$row getSite] getWidth]
            set clearance [expr {$trunk_padding * $site_width}]
            set first [expr {[$row_box xMin] + 2 * $site_width + $clearance}]
            set last [expr {[$row_box xMax] - 2 * $site_width - $clearance - $width}]
            for {set x $first} {$x <= $last} {incr x $site_width} {
                set distance [expr {abs($x - $want_x) + abs([$row_box yMin] - $want_y)}]
                if {$distance >= $best_distance} continue
                set free 1
                foreach box $taken {
                    lassign $box x0 y0 x1
                    if {$y0 == [$row_box yMin] && $x < $x1 + 2 * $clearance && $x0 < $x + $width + 2 * $clearance} { set free 0; break }
                }
                if {$free} {
                    set best [list $x [$row_box yMin] [$row getOrient]]
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} { error "cts: no free site in the clock pin rows for [$inst getName]" }
        lassign $best x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend taken [list $x $y [expr {$x + $width}] [expr {$y + [[$inst getMaster] getHeight]}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        odb::dbBlockage_destroy $blockage
        foreach hole $taken {
            set remaining {}
            foreach piece $pieces { lappend remaining {*}[subtract_box $piece $hole] }
            set pieces $remaining
        }
        foreach piece $pieces { odb::dbBlockage_create $block {*}$piece }
    }
}

# An SRAM's clock pin may lie far from the nearest row, as at the top level. Its net is routed
# three tracks wide to keep the pin's transition under the clock limit.
create_ndr -name memory_clock -width {M2 0.054 M3 0.072 M4 0.072 M5 0.072 M6 0.096} \
    -spacing {M2 0.036 M3 0.048 M4 0.048 M5 0.048 M6 0.064}
foreach net_name $memory_nets {
    assign_ndr -ndr memory_clock -net $net_name
}

# STORE AND PARTITION BRANCHES
# Both hang from the port buffer's net, the earliest point of the tree.
if {$level eq "ktex_top"} {
    set clock_source [$block findNet clk]
    if {$clock_port_buffer ne ""} {
        set clock_source [[[[lindex [$clock_source getITerms] 0] getInst] findITerm Y] getNet]
    }
    attach_store_clocks $block $store_pins $clock_source $clock_leaf_buffer
    foreach pin $store_pins { assign_ndr -ndr memory_clock -net [[$pin getNet] getName] }
    attach_partition_clocks $block $partition_pins $clock_source $clock_leaf_buffer
}

# The SRAMs' and partitions' buffers may stand far from the net that now feeds them.
repair_clock_nets

# PROPAGATED CONSTRAINTS
# Port budgets follow the tree, so the constraints are read again once it is built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# DELAY BUFFER TRIM
# The builder's latency balancing overshoots on the branch of the ungated registers. The delay
# buffer nearest the latest register is taken out while the skew exceeds the target and the
# branch's earliest register stays above the level's earliest one.
proc register_latencies {} {
    set latencies {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins { dict set latencies [lindex [sta::sta_to_db_pin $pin] 0] [lindex [dict values $corners] 0] }
    }
    return $latencies
}

# In the partition the search passes clock gates too, since the builder overshoots above them.
proc delay_buffer_above {iterm} {
    global level
    set net [$iterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[string match delaybuf* [$inst getName]]} { return $inst }
        if {$level eq "ktex_pixel" && [string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

while 1 {
    set latencies [register_latencies]
    set sorted [lsort -real -stride 2 -index 1 $latencies]
    set earliest [lindex $sorted 1]
    lassign [lrange $sorted end-1 end] latest_pin latest
    if {$latest - $earliest <= $clock_skew_target} break
    set buffer [delay_buffer_above $latest_pin]
    if {$buffer eq ""} break
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set branch {}
    foreach {pin latency} $latencies {
        if {[delay_buffer_above $pin] eq $buffer} { lappend branch $latency }
    }
    if {[tcl::mathfunc::min {*}$branch] - $delay_buffer_step < $earliest} break
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
    }
    puts "cts: removed [$buffer getName], skew [format %.1f [expr {1e12 * ($latest - $earliest)}]] ps before"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    estimate_parasitics -placement
}
read_constraints
estimate_parasitics -placement

# BRANCH DELAYS
# The partitions' registers are brought to the mean of the top's registers and the store's clock
# pins to a lead before it.
if {$level eq "ktex_top"} {
    set partition_delay [partition_insertion $build/ktex_pixel/ktex_pixel_slow.lib]
    set mean [register_mean $block]
    delay_branch $block clkbuf_partition_centre [lmap pin $partition_pins {string cat [[$pin getInst] getName] /clk}] \
        $partition_delay $mean $clock_delay_buffer
    foreach pin $store_pins {
        delay_branch $block [[[[$pin getNet] getFirstOutput] getInst] getName] [list "[[$pin getInst] getName]/clk"] \
            0.0 [expr {$mean - $store_clock_lead - $store_lead_correlation}] $clock_delay_buffer $clock_trim_buffer
    }
    read_constraints
    estimate_parasitics -placement
    report_partition_clocks $partition_pins $build/ktex_pixel/ktex_pixel_slow.lib
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
detailed_placement -max_displacement $legal_displacement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 {*}$repair_design_options
repair_timing -setup -setup_margin 10 -skip_last_gasp

# HOLD REPAIR
# Scan shift paths share the tree, so the shift multiplexers are released for the hold repair.
# At the top scan_en also takes its shift-mode minimum delay, since its short paths to the store
# registers missed shift hold by 32 ps in R2. The partition met shift hold without it.
unset_case_analysis [get_ports scan_en]
if {$level eq "ktex_top"} {
    set_input_delay {*}[at_mean_arrival [get_property [lindex [all_clocks] 0] name]] -min 0 [get_ports scan_en]
}
if {[info exists hold_buffer_cells]} { unset_dont_use [get_lib_cells $hold_buffer_cells] }
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
# At the top the hold buffers load the scan enable tree too, so its case analysis is lifted for
# the repair.
if {$level eq "ktex_top"} { unset_case_analysis [get_ports scan_en] }
repair_design -slew_margin 10 -cap_margin 10 {*}$repair_design_options
if {$level eq "ktex_top"} { set_case_analysis 0 [get_ports scan_en] }

# TRUNK CELL CLEARANCE
# A cell moved by the first legalization gets its clearance again in the second.
if {$trunk_first} {
    set_placement_padding -instances [get_cells [lmap inst [trunk_cells] {$inst getName}]] -left $trunk_padding -right $trunk_padding
    set held {}
    if {[info exists trunk_landings]} { set held [move_trunk_cells $trunk_landings $trunk_padding $legal_displacement] }
    set clearances {}
    foreach pass {1 2} {
        foreach blockage $clearances { odb::dbBlockage_destroy $blockage }
        set clearances [trunk_clearances $trunk_padding $held]
        detailed_placement -max_displacement $legal_displacement
    }
    foreach inst $held { $inst setPlacementStatus PLACED }
    puts "cts: [llength [trunk_cells]] trunk cells kept clear by [llength $clearances] blockages"
} else {
    detailed_placement -max_displacement $legal_displacement
}

# The clearances, and at the top the full west strip, move cells far enough to break
# transitions. One more repair and legalization catch those.
estimate_parasitics -placement
if {$level eq "ktex_top"} { unset_case_analysis [get_ports scan_en] }
repair_design -slew_margin 10 -cap_margin 10 {*}$repair_design_options
if {$level eq "ktex_top"} { set_case_analysis 0 [get_ports scan_en] }
detailed_placement -max_displacement $legal_displacement
optimize_mirroring
check_placement -verbose

write_db $build/$level/6_cts.odb

# REPORTS
estimate_parasitics -placement
source flow/summary.tcl
write_summary 6_cts
