source flow/setup.tcl
read_db $build/$level/7_droute.odb
set ::clock_tree_built 1
read_constraints
source flow/summary.tcl
set reports $build/$level/reports
set block [ord::get_db_block]

# DRC REPAIR
# The router checks no corner spacing against special wiring, so the held trunks left 8 M4
# corner-spacing violations with other nets in the release attempt at 09b60fb. A second detailed
# route, in a session of its own as two routes in one session fail (DRT-0218), starts from the
# routed wires with the trunks as regular nets and repairs what it finds. The trunks have no
# guides left, and the other nets were routed to the kit's spacing beside them, so the non-default
# rules are lifted for this route and restored after it, or each rule's wider spacing stands as
# 208 markers that the router cannot clear.
set drc_report $reports/7_route_drc.rpt
if {$trunk_first} {
    set_routing_layers -signal M2-$top_routing_layer -clock [join $::ktex_clock_trunk_layers -]
    set rules [lift_nondefault_rules]
    set drc_report $reports/7_repair_drc.rpt
    file delete -force $drc_report
    if {![info exists detailed_route_options]} { set detailed_route_options {} }
    detailed_route -output_drc $drc_report -verbose 1 {*}$detailed_route_options
    restore_nondefault_rules $rules
}
proc markers {report} {
    if {![file exists $report]} { return 0 }
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    return $count
}
set route_markers [markers $reports/7_route_drc.rpt]
set drc_markers [markers $drc_report]
puts "route: $route_markers markers after the main route, $drc_markers after the stage"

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
write_summary 7_route [list route_drc_markers $route_markers drc_markers $drc_markers antenna_nets $antenna_nets]
