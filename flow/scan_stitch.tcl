set block [ord::get_db_block]

# FREE SCAN PORTS
# A scan_in bit that drives nothing and a scan_out bit that is tied or open belong to this level's own chains.
# Bits wired to a partition's scan pins stay as they are.
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} { lappend inputs [list $bit $bterm] }
}
# Buffers that synthesis put after the tie cell are followed back to it.
proc constant_driver {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return 1 }
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} { return 1 }
        if {![string match BUF* $master]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit]} continue
    if {[constant_driver [$bterm getNet]]} { lappend outputs [list $bit $bterm] }
}
set inputs [lsort -integer -index 0 $inputs]
set outputs [lsort -integer -index 0 $outputs]
set chains [llength $inputs]
if {$chains == 0 || $chains != [llength $outputs]} {
    error "scan_stitch: [llength $inputs] free scan inputs against [llength $outputs] free scan outputs"
}

# CHAIN ORDER
# Flops are split into horizontal bands of equal count, one chain each, and each band is walked
# west to east in 5 um columns, snaking up and down, so every chain starts at its scan_in near the
# pixel pins and ends near the result pins.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
set column [expr {5 * [$block getDbUnitsPerMicron]}]

set longest 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band {}
    foreach flop [lrange $flops $first $last] {
        lassign $flop inst x y
        set index [expr {$x / $column}]
        set key [expr {$index % 2 ? -$y : $y}]
        lappend band [list $inst $index $key]
    }
    set band [lsort -integer -index 1 [lsort -integer -index 2 $band]]
    set longest [expr {max($longest, [llength $band])}]

    # STITCH
    # SDFH has only QN, so the chain inverts at every flop; the shift test allows for it.
    lassign [lindex $inputs $chain] bit scan_in
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_chain$chain"]
        $scan_in connect $previous
    }
    foreach item $band {
        set inst [lindex $item 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }
    lassign [lindex $outputs $chain] bit scan_out
    $scan_out disconnect
    $scan_out connect $previous
    puts "scan_stitch: chain $chain from [$scan_in getName] to [$scan_out getName], [llength $band] flops"
}

# DANGLING TIES
# The buffers and tie cells that held the scan outputs low now drive nothing.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match TIE* $master]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} { set used 1 }
        }
        if {$used} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { odb::dbNet_destroy [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set removed 1
    }
}

# SCAN OUTPUT GATES
# At the top every scan output, of the top's chains and the partitions' alike, passes an AND with
# scan_en beside its pin. The outputs then stay low in functional mode, and the chain ends across
# the die are timed in shift mode only.
if {[info exists scan_output_gate]} {
    set enable [[$block findBTerm scan_en] getNet]
    set gate_master [[ord::get_db] findMaster $scan_output_gate]
    set gated 0
    foreach bterm [$block getBTerms] {
        if {![string match {scan_out\[*} [$bterm getName]]} continue
        set chain_end [$bterm getNet]
        set pin_box [$bterm getBBox]
        set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$gated"]
        $gate setLocation [expr {max([$pin_box xMin] - 5 * [$block getDbUnitsPerMicron], [[$block getCoreArea] xMin])}] \
            [expr {min(max([$pin_box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax])}]
        $gate setPlacementStatus PLACED

        # The port keeps a net of its own name. A partition's chain ends on a net named after the
        # port, and the port buffers found that net by name and drove it, which closed a loop
        # through the gate and gave the chain end two drivers.
        set port_name [$chain_end getName]
        $chain_end rename "${port_name}_chain"
        $bterm disconnect
        set output [odb::dbNet_create $block $port_name]
        $bterm connect $output
        [$gate findITerm A] connect $chain_end
        [$gate findITerm B] connect $enable
        [$gate findITerm Y] connect $output
        incr gated
    }
    puts "scan_stitch: $gated scan outputs gated by scan_en"
}

if {$longest > 1000} {
    puts "scan_stitch: WARNING: the longest chain has $longest flops, over the 1,000 allowed"
}
