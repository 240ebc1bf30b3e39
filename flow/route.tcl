source flow/setup.tcl
read_db $build/$level/7_strays.odb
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

# HELD TRUNKS
# The trunks come routed from their own pass (flow/trunks.tcl). A trunk net that the pass left
# with a violation stays a regular net, so that the full route can repair it, and only the clean
# ones are held.
set clock_trunks [clock_trunk_nets]
set trunk_markers 0
set unclean {}
foreach report {7_trunks_drc.rpt 7_strays_drc.rpt} {
    if {![file exists $reports/$report]} continue
    set handle [open $reports/$report]
    set text [read $handle]
    close $handle
    incr trunk_markers [regexp -all -line {^\s*violation type} $text]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] { dict set unclean [string map {\\ {}} $name] 1 }
}
set clean_trunks {}
foreach net $clock_trunks {
    if {$trunk_first && ![dict exists $unclean [$net getName]]} { lappend clean_trunks $net }
}
puts "route: trunk pass left $trunk_markers violations on [dict size $unclean] nets, [llength $clean_trunks] trunk nets held"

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
write_summary 7_global_route [list overflow $overflow trunk_drc_markers $trunk_markers trunk_nets_held [llength $clean_trunks]]

# DETAILED ROUTE
if {![info exists detailed_route_options]} { set detailed_route_options {} }
set held [hold_clock_trunks $clean_trunks]
detailed_route -output_drc $reports/7_route_drc.rpt -drc_report_iter_step 10 -verbose 1 {*}$detailed_route_options
release_clock_trunks $held
write_db $build/$level/7_droute.odb
