set utilization 0.505
set place_density 0.68
set top_routing_layer M6
set scan_chains 4
set macro_halo 2.0
set legal_displacement {150 90}
# The partition is placed without its pins, as when it was signed off.
set timing_pass_options {-skip_io}
# Routed transitions of run P3 exceeded the placement estimate most on long nets (96.4 ps at the end
# of 60 um from the pal_data[9] port buffer), so repair splits every net longer than 45 um.
set repair_design_options {-max_wire_length 45}

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_leaf_buffer BUFx12_ASAP7_75t_SL
set clock_port_buffer BUFx12_ASAP7_75t_SL
set clock_cluster_size 20
set clock_cluster_diameter 35
set clock_tree_options {}
set clock_macro_cluster_size 8
set clock_macro_cluster_diameter 150
# An SRAM's own buffer and two branch levels above it stand at the core's top edge, about 50 um
# from the registers, so the SRAM's clock starts five levels above its nearest register's leaf.
set clock_memory_levels 5
set clock_skew_target 20e-12
set delay_buffer_step 20e-12
set hold_margin 10
set hold_buffer_percent 20

# ROUTING
set routing_adjustments {M2-M6 0.25}
set global_route_options {}
set trunk_first 1 ;# trunks routed alone before the other nets (flow/trunks.tcl)
set trunk_padding 6 ;# free sites beside each clock trunk cell

# ECO
# Flat timing reads hold inside a partition 4 to 6 ps worse than the partition alone, and with the
# trunk clearances the route stage came to +0.1 ps at FF (release attempt at 09b60fb). A round
# therefore runs below 5 ps and repairs hold to 6 ps.
set eco_rounds 1
set eco_hold_trigger 5
set eco_hold_margin 6
