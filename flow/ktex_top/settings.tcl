set place_density 0.80
set top_routing_layer M7
set scan_chains 4
set scan_output_gate AND2x2_ASAP7_75t_L
set macro_halo 2.0
set plain_channel 10.0
set legal_displacement {150 90}
set timing_pass_options {}

# BUMPS
set bump_pitch 50.0
set bump_row_pitch 45.0
set bump_size 16.0
# The deck allows M8 and M9 at most 2 um wide, with 1 um of space beside wide straps.
array set mesh_divisions {M8 7 M9 9}
array set mesh_width {M8 2.0 M9 1.7}

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_leaf_buffer BUFx12_ASAP7_75t_SL
set clock_port_buffer BUFx12_ASAP7_75t_SL
# Leaves of 30 registers reached 147 um across on the held-beat branch (134 ps at SS once routed).
set clock_cluster_size 20
set clock_cluster_diameter 30
# Half perimeter of the pins of one clock net. A BUFx12 leaf of 13 registers over 58 by 45 um read
# 100 ps at SS in run R4, and one of 14 buffers over 26 by 64 um read 51 ps.
set clock_net_span 50.0
# Nets of 14 to 20 leaf buffers over 140 um of trunk read up to 90 ps at SS.
set clock_feed_span 80.0
# Nets above them whose loads span more than this are split too (see flow/cts.tcl, "LONG ROOTS").
# The palette gate's root, 139 um across, read 52 ps at SS in R8 and is left whole.
set clock_root_span 150.0
set clock_feed_buffer BUFx24_ASAP7_75t_SL
# The largest gate of the kit with the same pins and function as ICGx1, in the threshold of the
# clock buffers: in trial X28 the LVT gate's output read 54.4 ps at SS on pixel 2's output root,
# and the SLVT one 47.2 ps on the same parasitics.
set clock_feed_gate ICGx8DC_ASAP7_75t_SL
# Trunks cross the whole die here, so they are buffered at least every 60 um.
set clock_tree_options {-distance_between_buffers 60}
set clock_macro_cluster_size 8
set clock_macro_cluster_diameter 60
set clock_delay_buffer BUFx2_ASAP7_75t_SL
# The same buffer in the slower threshold trims a store chain in steps of a few picoseconds.
set clock_trim_buffer BUFx2_ASAP7_75t_L
# The store's clock pins lead the registers by this much at SS (ps), about 40 ps at FF, against
# the macros' 50 ps input hold.
set store_clock_lead 60.0
# The tree stage sets the lead on placement parasitics, whose lead reads more than the flat
# sign-off lead: by 28 to 32 ps in R9 and R10 (top mean 35.7 ps above flat, store pins 1.1 to
# 4.6 ps above theirs), and by 19.7 to 21.6 ps in trial X28, whose partition clock pins on M6 and
# placement clock layers changed the tree (branch aimed 28 ps further, leads 62.6 to 66.5 ps).
# The branch therefore aims this much further ahead (ps), from X28's figures of the current flow,
# and each chain stops at the arrival nearest its target and is trimmed in finer steps
# (flow/ktex_top/clock_branches.tcl); on X28's correlation the leads would come to 58 to 62 ps.
set store_lead_correlation 21.0
set clock_skew_target 20e-12
# The first ECO round raises early register branches by SLVT-to-LVT swaps until the registers
# lie within this window (ps) on the route stage's extraction, 4 ps inside the 30 ps target for
# the change from that extraction to sign-off's, and keeps every clock pin below it under this
# transition (ps), 5 ps inside the 60 ps limit (flow/skew_swap.tcl).
set skew_swap_window 26.0
set skew_swap_slew 55.0
set delay_buffer_step 20e-12
set hold_margin 10
set hold_buffer_percent 40
# Scan paths between the gated branches need most of the top's hold delay. The kit's hold buffers
# give about twice a BUFx2's delay for their area, so they are released for the hold repair alone.
set hold_buffer_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ROUTING
# The top's trunk pass left 256 violations on 56 nets after five passes, mostly M5 line ends
# below an M6 trunk, and the full route then stopped on DRT-0206 (trial X18), so the top routes
# its trunks with the other nets. The settings after it hold for a trunk pass at the top, which a
# study turns on with KTEX_TRUNK_FIRST=1 (trial X26).
set trunk_first 0
set trunk_padding 6 ;# free sites beside each clock trunk cell
set trunk_margin wide ;# openings below the trunk grown by the wide-metal spacing (flow/trunks.tcl)
set trunk_landings 2 ;# free M6 tracks with an M5 landing inside each trunk cell (proc move_trunk_cells)
set routing_adjustments {M2-M5 0.20 M6-M7 0.10}
# A release run goes on to the detailed route even with overflow, so that every check is judged.
set global_route_options {-allow_congestion}
set detailed_route_options {-droute_end_iter 20}

# ECO
# Up to three rounds. The first leaves a few nets over the slew limit after its late swap (3 in
# R6's round), and each later round repairs only the nets then over the limit, which its own
# reroute can add to (one new pin at 90.9 ps after the second round in X15). Before the late swap,
# a second round took on every net that the first had left, and its route kept 16 violations
# after five passes in R6 (M1 and M2 spacing and shorts at cells that the round had placed).
set eco_rounds 3
# The partitions' timing views hold scalar setup and hold values, measured in the partition
# from an ideal clock edge. Flat timing read paths into a partition's input registers up to
# 4.1 ps worse than the views did (X15 at FF: pix_data[15] +4.0 ps in the views, -0.1 ps flat);
# the clock's 12 ps of transition at the partition's pin alone adds 2.4 ps to that input's hold
# value. The top's rounds therefore repair hold to 6 ps: in X16 flat hold at FF came to +1.3 ps,
# and sign-off's on the views to +0.25 ps.
set eco_hold_margin 6
set eco_padding 2
# The repair estimates the nets it changes from placement. With no estimate, the buffer it put
# on the broadcast select in X7 drove 32 loads over 29 um and read 98 ps once routed.
set eco_estimate placement
# The placement estimate read the six worst pins of R6's first round at 61 to 82% of their routed
# slew. With wire resistance and capacitance both 1.5 times the platform's it read 86 to 140%.
set eco_estimate_scale 1.5
