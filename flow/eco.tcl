source flow/setup.tcl

# ROUND
# Each round runs in a session of its own (flow.mk). The first starts from the route stage and
# each later one from the database and extraction that the round before wrote.
set round [expr {[info exists ::env(KTEX_ECO_ROUND)] ? $::env(KTEX_ECO_ROUND) : 1}]
set start [expr {$round == 1 ? "7_route" : "8_final"}]
read_db $build/$level/$start.odb
set ::clock_tree_built 1

# EXTRACTION OF THE ROUTE STAGE
# Extracting here would drop the router's patches before the round reroutes, so the extraction of
# the stage before is read. It is read before the constraints, so that the port budgets' reference
# register is chosen nearest the mean clock arrival on it, as in sign-off, and again after them
# for the port loads. Chosen without parasitics, the reference made one port path 19 ps better
# than sign-off found it (X7).
foreach scene [sta::scenes] { read_spef -corner $scene $build/$level/$start.spef }
read_constraints
foreach scene [sta::scenes] { read_spef -corner $scene $build/$level/$start.spef }
source flow/summary.tcl
set reports $build/$level/reports
set block [ord::get_db_block]

# EXTRACTION
define_process_corner -ext_model_index 0 X
proc read_extraction {name} {
    global build level platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/$level/$name.spef
    foreach scene [sta::scenes] { read_spef -corner $scene $build/$level/$name.spef }
}

# Each net's pins with their places, to find the nets that a round touched.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set places {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend places "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

# Setup counts as missed within the repair's margin, which leaves room for the difference between
# this extraction and sign-off's.
set setup_margin 5
if {![info exists eco_hold_trigger]} { set eco_hold_trigger 0 }
proc violations {} {
    global setup_margin eco_hold_trigger
    set scenes [sta::scenes]
    set slow [sta::find_scene [lindex $scenes 0]]
    set fast [sta::find_scene [expr {"FF" in $scenes ? "FF" : [lindex $scenes 0]}]]
    return [list \
        setup [expr {[sta::worst_slack_scene $slow max] < $setup_margin * 1e-12}] \
        hold [expr {[sta::worst_slack_scene $fast min] < $eco_hold_trigger * 1e-12}] \
        slew [expr {[sta::max_slew_violation_count] > 0}]]
}

# SKEW
# A level's settings may ask the first round to balance its registers by threshold swaps
# (flow/skew_swap.tcl) before anything is repaired, so that the repair sees the final clocks.
if {$round == 1 && [info exists skew_swap_window]} {
    source flow/skew_swap.tcl
    set mean [balance_by_threshold $skew_swap_window $skew_swap_slew $reports/8_eco_skew.rpt]
    store_lead_by_threshold $mean $store_clock_lead $reports/8_eco_skew.rpt
}

set found [violations]
puts "eco: violations before round $round $found"

# A level's settings give the number of rounds, and KTEX_ECO_ROUNDS overrides it.
if {![info exists eco_rounds]} { set eco_rounds 0 }
if {[info exists ::env(KTEX_ECO_ROUNDS)]} { set eco_rounds $::env(KTEX_ECO_ROUNDS) }
set needed [expr {[tcl::mathop::+ {*}[dict values $found]] > 0 && $round <= $eco_rounds}]
if {$round > 1 && !$needed} {
    puts "eco: round $round not needed"
    exit
}

# THRESHOLD SWAP
# Drivers of nets over the transition limit move from LVT to the SLVT twin, which has the same
# footprint and pins, so no wire changes. Swapped cells still count against the SLVT share.
source flow/slvt_swap.tcl

# Before the round, drivers of nets over the limit are swapped, as the repair would otherwise
# buffer nets that a faster driver serves. Nets that the round neither swaps nor reroutes can
# still rise by 10 to 16 ps with new neighbours (R6, X11), and the drivers of those that end over
# the limit are swapped once more after the round.
set swapped 0
if {$round == 1 && [dict get $found slew]} { set swapped [swap_to_slvt] }
set found [violations]
puts "eco: $swapped drivers swapped to SLVT, violations now $found"
set needed [expr {[tcl::mathop::+ {*}[dict values $found]] > 0 && $round <= $eco_rounds}]

# ROUTING LAYERS
set_routing_layers -signal M2-$top_routing_layer -clock [join $::ktex_clock_trunk_layers -]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# FILL
# The partition's clock pin rows and the rows beside trunk cells keep their placement blockage
# through routing, so the route stage's fill leaves them empty and their n-wells reach no tap. The
# blockage is removed and every row is filled again before the final database is written, which
# changes no wire.
proc final_fill {} {
    foreach blockage [[ord::get_db_block] getBlockages] { odb::dbBlockage_destroy $blockage }
    remove_fillers
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
}

# CELL NAMES
# Verilog and SPEF readers fail on a cell and a net of one name, so such a cell takes a suffix.
# Up to run R5 the top's clock tree stage named each copy of a leaf buffer after the net that it
# drives; it now names copies apart from nets, and this step stays as a guard that reports 0.
proc unique_cell_names {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach inst [$block getInsts] {
        if {[$block findNet [$inst getName]] eq "NULL"} continue
        $inst rename "[$inst getName]_buffer"
        incr renamed
    }
    puts "eco: $renamed cells renamed apart from their nets"
}

# ECO ROUND
# The round repairs on extracted parasitics, legalizes only new and resized cells, and reroutes
# the nets whose pins changed.
if {$needed} {
    set before [net_pins]
    set masters {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { dict set masters $inst [[$inst getMaster] getName] }
    }
    remove_fillers
    global_route -start_incremental

    # The repair touches only the nets over the limit. A margin made it touch many more, and every
    # net that the round reroutes can come out slower: with a 10% margin (X14) 1,282 nets were
    # rerouted and register outputs came out at up to 130 ps.
    # Nets that the repair changes have no extraction. A level's settings may name how they are
    # estimated, or the repair sees them without wire.
    if {[info exists eco_estimate]} { est::set_parasitics_src $eco_estimate }
    if {[info exists eco_estimate_scale]} {
        set scene [sta::find_scene [lindex [sta::scenes] 0]]
        set resistance [sta::resistance_sta_ui [expr {[est::wire_signal_resistance $scene] * 1e-6 * $eco_estimate_scale}]]
        set capacitance [sta::capacitance_sta_ui [expr {[est::wire_signal_capacitance $scene] * 1e-6 * $eco_estimate_scale}]]
        set_wire_rc -signal -resistance $resistance -capacitance $capacitance
    }
    if {[dict get $found slew]} { repair_design -slew_margin 0 -cap_margin 0 }
    if {[dict get $found setup]} {
        repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    }
    # Slew buffers split a register's output net, and a scan path on the same net then loses
    # the load that gave it hold margin, so hold is repaired in every round. The margin is small,
    # so that only paths near a miss get delay cells; a level's settings may name another.
    # At the top scan_en takes its shift-mode minimum delay for this repair, as in the clock tree
    # stage. In the partition the extra hold buffers left a scan enable pin without router access
    # (DRT-1231) in run R4.
    unset_case_analysis [get_ports scan_en]
    if {$level eq "ktex_top"} {
        set_input_delay {*}[at_mean_arrival [get_property [lindex [all_clocks] 0] name]] -min 0 [get_ports scan_en]
    }
    if {![info exists eco_hold_margin]} { set eco_hold_margin 3 }
    repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    set_case_analysis 0 [get_ports scan_en]

    # Trunk cells take their clearance before anything is locked.
    set clearances {}
    if {$trunk_first} {
        set_placement_padding -instances [get_cells [lmap inst [trunk_cells] {$inst getName}]] -left $trunk_padding -right $trunk_padding
        set clearances [trunk_clearances $trunk_padding]
    }

    # Cells that kept their master and place are locked, so the legalizer moves only the new ones.
    set unchanged {}
    dict for {inst master} $masters {
        if {[$block findInst [$inst getName]] ne $inst || [[$inst getMaster] getName] ne $master} continue
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
    # At the top a hold buffer legalized against a register took the access of its D pin, and the
    # router stopped with DRT-1231 (run R5), also with one free site. New and resized cells there keep
    # two free sites on either side.
    set moved {}
    if {[info exists eco_padding]} {
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
                lappend moved $inst
                dpl::set_padding_inst $inst $eco_padding $eco_padding
            }
        }
    }
    detailed_placement -max_displacement $legal_displacement
    foreach blockage $clearances { odb::dbBlockage_destroy $blockage }
    foreach inst $moved { dpl::set_padding_inst $inst 0 0 }
    foreach inst $unchanged { $inst setPlacementStatus PLACED }

    set after [net_pins]
    # NETS WITHOUT PIN ACCESS
    # Some passes in, the router can rip up a net that the round did not touch and find no access
    # to one of its pins (DRT-1231 at u_broadcast.row_buffer[194]/D in R5, X7, X8 and X11). The
    # round then names the pin's net in a file and exits with 3, and flow/flow.mk runs it again in
    # a new session, which destroys the named nets' wires with those of the touched ones, so that
    # the router reaches their pins afresh.
    set reroute_file $build/$level/8_eco_reroute_$round.txt
    set reroute {}
    if {[file exists $reroute_file]} {
        set handle [open $reroute_file]
        set reroute [split [string trim [read $handle]] \n]
        close $handle
        puts "eco: round $round also reroutes [llength $reroute] nets that stopped an earlier attempt: $reroute"
    }
    set touched 0
    dict for {name places} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $places && $name ni $reroute} continue
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr touched
    }
    puts "eco: round $round rerouting $touched nets"
    global_route -end_incremental
    # The trunks stay regular nets with their routed wires, as in the route stage's repair, since
    # the router checks no corner spacing against special wiring.
    set rules [expr {$trunk_first ? [lift_nondefault_rules] : {}}]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/8_eco_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    restore_nondefault_rules $rules
    if {$failed} {
        set pins [lmap {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $output] {set pin}]
        if {![string match *DRT-1231* $message] || ![llength $pins]} { error $message }
        set iterm [$block findITerm [lindex $pins end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net on [lindex $pins end] ($message)" }
        set name [[$iterm getNet] getName]
        if {$name in $reroute} { error "eco: $name stopped the router again ($message)" }
        set handle [open $reroute_file a]
        puts $handle $name
        close $handle
        puts "eco: the router found no access to [lindex $pins end]; round $round runs again with $name rerouted"
        exit 3
    }
    final_fill
    unique_cell_names
    write_db $build/$level/8_final.odb

    read_extraction 8_final
    set found [violations]
    puts "eco: violations after round $round $found"

    # Drivers still over the limit after the reroute move to SLVT in place, which changes no
    # wire, so the extraction stands. The swap runs in a session of its own (flow/eco_swap.tcl).
    # In R7 this session swapped them after its extraction and wrote the database again, and the
    # next round's router found the untouched nets' routes unusable: its first pass stood at
    # 234,372 violations at 20%, against 36 in X15 on the same round with the swap made in a new
    # session, and it ended with 570 broken nets and a crash. The file names the round.
    if {[dict get $found slew]} {
        set handle [open $build/$level/8_eco_swap.txt w]
        puts $handle $round
        close $handle
        puts "eco: [sta::max_slew_violation_count] pins over the slew limit after round $round, left to the late swap"
    }
}

# FINAL DATABASE
# Without a round the routed wires stand as they are, and so does the route stage's extraction.
if {!$needed} {
    set round 0
    final_fill
    unique_cell_names
    write_db $build/$level/8_final.odb
    file copy -force $build/$level/7_route.spef $build/$level/8_final.spef
    file mtime $build/$level/8_final.spef [clock seconds]
}
check_placement -verbose
set antenna_nets [check_antennas -report_file $reports/8_final_antennas.rpt]
write_summary 8_final [list eco_rounds $round antenna_nets $antenna_nets]
