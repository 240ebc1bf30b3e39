source flow/setup.tcl

# LATE SWAP
# After an ECO round that left pins over the slew limit (flow/eco.tcl names the round in
# 8_eco_swap.txt), the drivers of their nets move to their SLVT twins in a session of its own,
# on the round's database and extraction. The swap changes no wire, so the extraction stands,
# and the database is written once. The round's summary is written again with the new cells.
set marker $build/$level/8_eco_swap.txt
if {![file exists $marker]} { error "eco_swap: no $marker, so no round asked for a late swap" }
set handle [open $marker]
set round [string trim [read $handle]]
close $handle

read_db $build/$level/8_final.odb
set ::clock_tree_built 1
foreach scene [sta::scenes] { read_spef -corner $scene $build/$level/8_final.spef }
read_constraints
foreach scene [sta::scenes] { read_spef -corner $scene $build/$level/8_final.spef }
source flow/summary.tcl
source flow/slvt_swap.tcl
set reports $build/$level/reports

# The round's summary gives the figures that this session doesn't measure again.
set handle [open $reports/8_final_summary.txt]
set summary [read $handle]
close $handle
foreach key {eco_rounds antenna_nets} {
    if {![regexp -line "^$key (\\S+)$" $summary -> value]} { error "eco_swap: no $key in $reports/8_final_summary.txt" }
    set $key $value
}

set before [sta::max_slew_violation_count]
set swapped [swap_to_slvt]
puts "eco: $swapped drivers swapped to SLVT after round $round, pins over the slew limit $before before and [sta::max_slew_violation_count] after"
if {$swapped > 0} {
    write_db $build/$level/8_final.odb
    write_summary 8_final [list eco_rounds $eco_rounds antenna_nets $antenna_nets]
}
file delete $marker
