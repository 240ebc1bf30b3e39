source flow/setup.tcl
read_db $build/$level/6_cts.odb
set ::clock_tree_built 1
read_constraints
source flow/summary.tcl
set reports $build/$level/reports
file mkdir $reports

# ROUTING LAYERS
# Clock nets above the leaf level take the trunk layers. The router counts a clock net as a leaf
# when it reaches a register's clock pin, so SRAM pins on a leaf net stay with their registers.
set_routing_layers -signal M2-$top_routing_layer -clock [join $::ktex_clock_trunk_layers -]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Without -allow_congestion among the level's options the router stops here on any overflow.
# The router writes the report only when it finds congestion, so an old one is removed first.
file delete -force $reports/7_route_congestion.rpt
global_route -congestion_report_file $reports/7_route_congestion.rpt -verbose {*}$global_route_options
source flow/clock_layers.tcl
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set overflow 0
if {[file exists $reports/7_route_congestion.rpt]} {
    set handle [open $reports/7_route_congestion.rpt]
    foreach edge [regexp -all -inline {overflow:([0-9]+)} [read $handle]] {
        if {[string is integer $edge]} { incr overflow $edge }
    }
    close $handle
}
write_summary 7_global_route [list overflow $overflow]

# CLOCK TRUNK FRAMES
# The detailed router takes a trunk down from M5 wherever its wire ends, often just beside the
# cell that it reaches, and finishes on M2-M4 outside that cell, even with no other net routed.
# In the partition an M4 blockage frames every trunk cell for the detailed route, so M4 joins
# the cell only from above it. A frame reaches 30 nm into a neighbouring trunk cell, so two of
# them never join on M4. M3 still enters the cells from below the frame.
set frames {}
if {$level eq "ktex_pixel"} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set trunk_cells {}
    foreach net [clock_trunk_nets] {
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            dict set trunk_cells [[$iterm getInst] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set reach 300
    set inset 30
    set holes {}
    dict for {name box} $trunk_cells {
        lassign $box x0 y0 x1 y1
        lappend holes [list [expr {$x0 + $inset}] [expr {$y0 + $inset}] [expr {$x1 - $inset}] [expr {$y1 - $inset}]]
    }
    dict for {name box} $trunk_cells {
        lassign $box x0 y0 x1 y1
        set sides [list \
            [list [expr {$x0 - $reach}] $y0 $x0 $y1] \
            [list $x1 $y0 [expr {$x1 + $reach}] $y1] \
            [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] $y0] \
            [list [expr {$x0 - $reach}] $y1 [expr {$x1 + $reach}] [expr {$y1 + $reach}]]]
        foreach side $sides {
            set pieces [list $side]
            foreach hole $holes {
                set remaining {}
                foreach piece $pieces { lappend remaining {*}[subtract_box $piece $hole] }
                set pieces $remaining
            }
            foreach piece $pieces {
                lappend frames [odb::dbObstruction_create $block [$tech findLayer M4] {*}$piece]
            }
        }
    }
    puts "route: [llength $frames] blockages frame [dict size $trunk_cells] trunk cells"
}

# DETAILED ROUTE
if {![info exists detailed_route_options]} { set detailed_route_options {} }
detailed_route -output_drc $reports/7_route_drc.rpt -drc_report_iter_step 10 -verbose 1 {*}$detailed_route_options
foreach frame $frames { odb::dbObstruction_destroy $frame }
set drc_markers 0
if {[file exists $reports/7_route_drc.rpt]} {
    set handle [open $reports/7_route_drc.rpt]
    set drc_markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}

write_db $build/$level/7_droute.odb

# FILL AND SUPPLY PINS
# Rows of either threshold voltage take fill of their own flavour.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
write_db $build/$level/7_route.odb

# CHECKS
# The kit has no antenna rules, so the check is expected to find nothing.
check_placement -verbose
set antenna_nets [check_antennas -report_file $reports/7_route_antennas.rpt]

# EXTRACTED TIMING
# The database is written first, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$level/7_route.spef
foreach scene [sta::scenes] { read_spef -corner $scene $build/$level/7_route.spef }
report_worst_slack -max
report_worst_slack -min
write_summary 7_route [list drc_markers $drc_markers antenna_nets $antenna_nets]
