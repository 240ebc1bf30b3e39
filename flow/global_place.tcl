source flow/setup.tcl
read_db $build/$level/3_pdn.odb
read_constraints

# ROUTING LAYERS
# Before the tree the clock is one net. At the top it reaches the partitions' clock pins on M6, so
# there it may use the layers up to the trunk's upper one.
set placement_clock_layers [join $::ktex_clock_leaf_layers -]
if {$level eq "ktex_top"} { set placement_clock_layers M2-[lindex $::ktex_clock_trunk_layers end] }
set_routing_layers -signal M2-$top_routing_layer -clock $placement_clock_layers
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25

# FIRST PASS
# Wire length alone is enough to place the flops for stitching.
global_placement -density $place_density -skip_io

# SCAN CHAINS
source flow/scan_stitch.tcl

# The top's pins are placed again beside the cells that they drive, inside their regions.
if {[file exists flow/$level/pins.tcl]} { source flow/$level/pins.tcl }

# TIMING-DRIVEN PASS
# The top's pins now stand where they belong, so this pass weighs them; without them the input
# registers of the west bus sat up to 45 um from their pins and their nets crossed the store pair.
global_placement -density $place_density -timing_driven -routability_driven {*}$timing_pass_options

if {[file exists flow/$level/store_registers.tcl]} { source flow/$level/store_registers.tcl }

# CONSTRAINT CHECK
# An unconstrained endpoint, an unclocked register or a missing port delay stops the flow here.
if {![check_setup -verbose]} { error "global_place: check_setup found unconstrained timing" }

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/$level/4_gpl.odb
