source flow/setup.tcl
read_db $build/$level/6_cts.odb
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
# except the cells and clock pins on trunk nets, each grown by one spacing of the layer, so a trunk
# leaves its layers only inside a cell that it connects to, and metal in the cell keeps its spacing
# to the obstruction. With the lower layers open the router dropped beside the cells (run R9: 634
# of 2,484 trunk segments outside them), and M4 frames moved the drop below the frame (run P4).
# The pass has a session of its own, because the router keeps the pin access of its first run,
# and a full route after it in the same session found no access to the pins of the nets that had
# been set aside (DRT-0218).
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set clock_trunks [clock_trunk_nets]
set openings {}
foreach net $clock_trunks {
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
set openings [lsort -unique $openings]
set other_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $clock_trunks} continue
    $net setSpecial
    lappend other_nets $net
}
global_route {*}$global_route_options

set lowest_trunk [[$tech findLayer [lindex $::ktex_clock_trunk_layers 0]] getRoutingLevel]
set die [$block getDieArea]
set cover {}
for {set routing_level 2} {$routing_level < $lowest_trunk} {incr routing_level} {
    set layer [$tech findRoutingLayer $routing_level]
    set margin [$layer getSpacing]
    set pieces [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    foreach opening $openings {
        lassign $opening x0 y0 x1 y1
        set hole [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        set remaining {}
        foreach piece $pieces { lappend remaining {*}[subtract_box $piece $hole] }
        set pieces $remaining
    }
    foreach piece $pieces {
        set obstruction [odb::dbObstruction_create $block $layer {*}$piece]
        $obstruction setEffectiveWidth [$layer getWidth]
        lappend cover $obstruction
    }
}
puts "trunks: [llength $clock_trunks] trunk nets alone, [llength $openings] openings in [llength $cover] obstructions"
if {![info exists trunk_route_options]} { set trunk_route_options {} }
file delete -force $reports/7_trunks_drc.rpt
detailed_route -output_drc $reports/7_trunks_drc.rpt -verbose 1 {*}$trunk_route_options
foreach obstruction $cover { odb::dbObstruction_destroy $obstruction }
foreach net $other_nets { $net clearSpecial }
write_db $build/$level/7_trunks.odb

