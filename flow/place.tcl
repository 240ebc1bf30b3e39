source flow/setup.tcl
read_db $build/$level/4_gpl.odb
read_constraints
estimate_parasitics -placement

# PORT BUFFERS AND DESIGN REPAIR
# The resizer leaves nets under case analysis alone, so scan_en would keep its thousand-odd loads
# unbuffered. Its case analysis is lifted for these two steps and set again after them.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
repair_design -slew_margin 10 -cap_margin 10 {*}$repair_design_options
set_case_analysis 0 [get_ports scan_en]

# TIMING REPAIR
# Repair puts some wire buffers on top of partitions, where no row lies within the default search
# distance, so the legalizer may look up to a partition's size away.
detailed_placement -max_displacement {150 90}
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_design -slew_margin 10 -cap_margin 10 {*}$repair_design_options

# DETAILED PLACEMENT
detailed_placement -max_displacement {150 90}
optimize_mirroring
check_placement -verbose

write_db $build/$level/5_place.odb

# REPORTS
# Setup at SS with the automotive derates, OCV and uncertainty, on placement parasitics and ideal clocks.
estimate_parasitics -placement
set reports $build/$level/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_place_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.rpt

set vt_counts {LVT 0 SLVT 0 other 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    switch -glob [$master getName] {
        *_ASAP7_75t_SL { dict incr vt_counts SLVT }
        *_ASAP7_75t_L  { dict incr vt_counts LVT }
        default        { dict incr vt_counts other }
    }
}
set handle [open $reports/5_place_summary.txt w]
puts $handle "level $level"
puts $handle "worst_setup_slack_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]]"
puts $handle "total_negative_setup_slack_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]"
puts $handle "worst_hold_slack_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]"
puts $handle "core_cells $cells"
puts $handle "slvt_pct [format %.1f [expr {100.0 * [dict get $vt_counts SLVT] / max($cells, 1)}]]"
close $handle
report_worst_slack -max
report_tns
report_design_area
puts "place: SLVT [dict get $vt_counts SLVT] of $cells cells"

# CONGESTION
# A trial global route after the database is written, for its overflow only. The router writes
# the congestion report file only where some edge overflows.
set placement_clock_layers [join $::ktex_clock_leaf_layers -]
if {$level eq "ktex_top"} { set placement_clock_layers M2-[lindex $::ktex_clock_trunk_layers end] }
set_routing_layers -signal M2-$top_routing_layer -clock $placement_clock_layers
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
global_route -allow_congestion -verbose -congestion_report_file $reports/5_place_congestion.rpt
