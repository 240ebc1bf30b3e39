source flow/setup.tcl
set pass [expr {[info exists ::env(KTEX_TRUNK_PASS)] ? $::env(KTEX_TRUNK_PASS) : "trunks"}]
read_db $build/$level/[dict get {trunks 6_cts strays 7_trunks} $pass].odb
if {!$trunk_first} {
    write_db $build/$level/[dict get {trunks 7_trunks strays 7_strays} $pass].odb
    exit
}
set ::clock_tree_built 1
read_constraints
set reports $build/$level/reports
file mkdir $reports

# ROUTING LAYERS
# Clock nets above the leaf level take the trunk layers. The router counts a clock net as a leaf
# when it reaches a register's clock pin, so SRAM pins on a leaf net stay with their registers.
set_routing_layers -signal M2-$top_routing_layer -clock [join $::ktex_clock_trunk_layers -]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# CLOCK TRUNKS
# The trunk nets are routed first and alone. Below the trunk layers an obstruction covers the die
# except the cells and clock pins on trunk nets, each grown by a spacing of the layer, so a trunk
# leaves its layers only inside a cell that it connects to, and metal in the cell keeps its spacing
# to the obstruction. With the lower layers open the router dropped beside the cells (run R9: 634
# of 2,484 trunk segments outside them), and M4 frames moved the drop below the frame (run P4).
# The pass has a session of its own, because the router keeps the pin access of its first run,
# and a full route after it in the same session found no access to the pins of the nets that had
# been set aside (DRT-0218).
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set lowest_trunk [[$tech findLayer [lindex $::ktex_clock_trunk_layers 0]] getRoutingLevel]

proc trunk_openings {nets} {
    set openings {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set box [expr {[[$inst getMaster] getType] eq "BLOCK" ? [$iterm getBBox] : [$inst getBBox]}]
            lappend openings [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] { lappend openings [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
            }
        }
    }
    return [lsort -unique $openings]
}

# The router takes an obstruction for metal of the obstruction's own size, whatever effective width
# it is given, and keeps the wide-metal spacing to it: 0.072 um on M4 and M5 against 0.024. Where
# the line ends below the trunk face the row's edges (M5 under the top's M6 trunks), the openings
# are grown by that spacing (setting trunk_margin wide), so that metal clear of the obstruction is
# metal inside the cell.
if {![info exists trunk_margin]} { set trunk_margin spacing }

proc trunk_cover {openings} {
    global block tech lowest_trunk trunk_margin
    set die [$block getDieArea]
    set cover {}
    for {set routing_level 2} {$routing_level < $lowest_trunk} {incr routing_level} {
        set layer [$tech findRoutingLayer $routing_level]
        set margin [$layer getSpacing]
        set wide [expr {$trunk_margin eq "wide" && [$layer hasV55SpacingRules]}]
        if {$wide} { set margin [$layer findV55Spacing [$die dx] 0] }
        set holes [lmap opening $openings {
            lassign $opening x0 y0 x1 y1
            list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
        }]
        set pieces [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
        foreach hole $holes {
            set remaining {}
            foreach piece $pieces { lappend remaining {*}[subtract_box $piece $hole] }
            set pieces $remaining
        }
        # Openings of adjacent cells are kept apart, or a net runs on M3 from one cell into the next.
        for {set first 0} {$first < [llength $holes]} {incr first} {
            lassign [lindex $holes $first] x0 y0 x1 y1
            for {set second [expr {$first + 1}]} {$second < [llength $holes]} {incr second} {
                lassign [lindex $holes $second] a0 b0 a1 b1
                set overlap [list [expr {max($x0, $a0)}] [expr {max($y0, $b0)}] [expr {min($x1, $a1)}] [expr {min($y1, $b1)}]]
                lassign $overlap o0 p0 o1 p1
                if {$o0 < $o1 && $p0 < $p1} { lappend pieces $overlap }
            }
        }
        # The router reads each obstruction for itself, and a sliver of the cover beside an opening
        # counts as narrow metal: beside clkbuf_store_3_delay7 one 0.018 um wide let a VIA45 stand
        # 5 nm out of the cell. Wide openings therefore get a frame one margin wide.
        if {$wide} {
            foreach hole $holes {
                lassign $hole x0 y0 x1 y1
                set sides [list \
                    [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] $x0 [expr {$y1 + $margin}]] \
                    [list $x1 [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
                    [list $x0 [expr {$y0 - $margin}] $x1 $y0] \
                    [list $x0 $y1 $x1 [expr {$y1 + $margin}]]]
                foreach side $sides {
                    lassign $side a0 b0 a1 b1
                    set side [list [expr {max($a0, [$die xMin])}] [expr {max($b0, [$die yMin])}] [expr {min($a1, [$die xMax])}] [expr {min($b1, [$die yMax])}]]
                    if {[lindex $side 0] >= [lindex $side 2] || [lindex $side 1] >= [lindex $side 3]} continue
                    set parts [list $side]
                    foreach other $holes {
                        set remaining {}
                        foreach part $parts { lappend remaining {*}[subtract_box $part $other] }
                        set parts $remaining
                    }
                    lappend pieces {*}$parts
                }
            }
        }
        foreach piece $pieces {
            set obstruction [odb::dbObstruction_create $block $layer {*}$piece]
            $obstruction setEffectiveWidth [$layer getWidth]
            lappend cover $obstruction
        }
    }
    return $cover
}

# A net strays when a shape of it below the trunk layers lies outside its own cells and pins,
# inside the opening of another trunk cell.
proc stray_trunks {nets} {
    global lowest_trunk
    set strays {}
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set own [trunk_openings [list $net]]
        set walker [odb::dbWirePathItr]
        $walker begin $wire
        set stray 0
        while {!$stray && [$walker getNextPath $path]} {
            while {!$stray && [$walker getNextShape $piece]} {
                set shape [$piece cget -shape]
                set boxes {}
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    if {[[$via getBottomLayer] getRoutingLevel] >= $lowest_trunk} continue
                    foreach box [$via getBoxes] {
                        if {[[$box getTechLayer] getRoutingLevel] >= $lowest_trunk} continue
                        lappend boxes [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                    }
                } elseif {[[$shape getTechLayer] getRoutingLevel] < $lowest_trunk} {
                    lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    set inside 0
                    foreach opening $own {
                        lassign $opening a0 b0 a1 b1
                        if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} { set inside 1; break }
                    }
                    if {!$inside} { set stray 1 }
                }
            }
        }
        if {$stray} { lappend strays $net }
    }
    return $strays
}

set clock_trunks [clock_trunk_nets]
set other_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $clock_trunks} continue
    $net setSpecial
    lappend other_nets $net
}
if {![info exists trunk_route_options]} { set trunk_route_options {} }

if {$pass eq "trunks"} {
    global_route {*}$global_route_options
    set openings [trunk_openings $clock_trunks]
    set cover [trunk_cover $openings]
    puts "trunks: [llength $clock_trunks] trunk nets alone, [llength $openings] openings in [llength $cover] obstructions"
    file delete -force $reports/7_trunks_drc.rpt $reports/7_strays_drc.rpt
    detailed_route -output_drc $reports/7_trunks_drc.rpt -verbose 1 {*}$trunk_route_options
    foreach obstruction $cover { odb::dbObstruction_destroy $obstruction }
    foreach net $other_nets { $net clearSpecial }
    write_db $build/$level/7_trunks.odb
    exit
}

# STRAYS
# A trunk that crosses another trunk cell can change tracks on the layer below inside that cell's
# opening (two nets in X18). Those nets are routed again with openings at their own cells only,
# while the other trunks are held. The router keeps its first design in a session, obstructions
# and special nets too, so this pass has a session of its own.
set strays [stray_trunks $clock_trunks]
puts "trunks: [llength $strays] trunk nets stray into other cells: [lmap net $strays {$net getName}]"
if {[llength $strays]} {
    set settled {}
    foreach net $clock_trunks {
        if {$net ni $strays} { lappend settled $net }
    }
    foreach net $strays { odb::dbWire_destroy [$net getWire] }
    set held [hold_clock_trunks $settled]
    set cover [trunk_cover [trunk_openings $strays]]
    # The first pass stored access points on the trunk cells' other pins too, and the router
    # crashes on those of nets that are now set aside, as on held ones.
    foreach iterm [$block getITerms] { $iterm clearPrefAccessPoints }
    detailed_route -output_drc $reports/7_strays_drc.rpt -verbose 1 {*}$trunk_route_options
    foreach obstruction $cover { odb::dbObstruction_destroy $obstruction }
    release_clock_trunks $held
    set strays [stray_trunks $clock_trunks]
    puts "trunks: [llength $strays] trunk nets stray after the second pass: [lmap net $strays {$net getName}]"
}
foreach net $other_nets { $net clearSpecial }
write_db $build/$level/7_strays.odb
