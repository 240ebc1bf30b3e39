set level $::env(KTEX_LEVEL)
set database [expr {[info exists ::env(KTEX_DATABASE)] ? $::env(KTEX_DATABASE) : "$::env(KTEX_BUILD)/$level/5_place.odb"}]
source flow/$level/settings.tcl
read_db $database

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0
proc verdict {ok message} {
    global failures
    if {$ok} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr failures
    }
}

# ROUTING LAYERS
# The flow's top layer must be the specification's, and the clock trunk must sit under it.
set handle [open signoff/$level.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $handle] -> limit_layer
close $handle
verdict [expr {$top_routing_layer eq $limit_layer}] "flow routes signals up to $top_routing_layer, limit $limit_layer"
source build/automotive/$level.tcl
set trunk_rule [expr {$level eq "ktex_pixel" ? {M5 M6} : {M6 M7}}]
verdict [expr {$::ktex_clock_trunk_layers eq $trunk_rule}] "clock trunk on $::ktex_clock_trunk_layers, rule $trunk_rule"
set tech [[ord::get_db] getTech]
set ceiling [[$tech findLayer $top_routing_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $ceiling} { incr high_pins }
        }
    }
}
verdict [expr {$high_pins == 0}] "$high_pins signal pins above $top_routing_layer"

# MACROS
# Macros keep the four orientations that leave their M4 pins horizontal, lie in the core,
# overlap nothing, and no standard cell sits in their halo.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set bad_orientation {}
set outside {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY MX R180}} { lappend bad_orientation "[$inst getName]:[$inst getOrient]" }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
verdict [expr {[llength $macros] == 8}] "[llength $macros] macros and partitions, expected 8"
verdict [expr {[llength $bad_orientation] == 0}] "macro orientations R0/MY/MX/R180 $bad_orientation"
verdict [expr {[llength $outside] == 0}] "macros inside the core $outside"

set overlaps 0
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} { incr overlaps }
    }
}
verdict [expr {$overlaps == 0}] "no overlapping macros"

set halo [expr {round($macro_halo * $units)}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            incr intruders
            break
        }
    }
}
verdict [expr {$intruders == 0}] "$intruders cells inside a $macro_halo um macro halo"

# UTILIZATION
# The clock tree, hold and ECO buffers add 1.1 points after placement, so the placed partition is held
# to the routed band of 53.5% to 54.5% less that growth.
set placed_low 52.4
set placed_high 53.4
set area 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set measured [expr {100 * $area / $core_area}]
if {$level eq "ktex_pixel"} {
    verdict [expr {$measured >= $placed_low && $measured <= $placed_high}] \
        [format "utilization %.2f%%, placed band %.1f%% to %.1f%%" $measured $placed_low $placed_high]
}

# PIN SIDES
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    return [[lindex [$bterm getBPins] 0] getBBox]
}
set die [$block getDieArea]
if {$level eq "ktex_pixel"} {
    set groups {
        pixel {clk rst_n scan_en scan_in* pix_*}
        palette {pal_*}
        result {res_* scan_out*}
    }
    set off_edge {}
    foreach {group patterns} $groups {
        set low ""
        set high ""
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
            set match 0
            foreach pattern $patterns { if {[string match $pattern $name]} { set match 1 } }
            if {!$match} continue
            set box [pin_box $name]
            if {[$box yMin] != [$die yMin]} { lappend off_edge $name }
            set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
            set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
        }
        set span($group) [list $low $high]
    }
    verdict [expr {[llength $off_edge] == 0}] "all signal pins on the spine edge [lrange $off_edge 0 5]"
    verdict [expr {[lindex $span(pixel) 1] < [lindex $span(palette) 0] && [lindex $span(palette) 1] < [lindex $span(result) 0]}] \
        "pin groups west to east: pixel, palette, result"
} else {
    set wrong {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set box [pin_box $name]
        set west [expr {[$box xMin] == [$die xMin]}]
        set east [expr {[$box xMax] == [$die xMax]}]
        if {[string match east_* $name] || [string match scan_out* $name]} {
            if {!$east} { lappend wrong $name }
        } elseif {!$west} {
            lappend wrong $name
        }
    }
    verdict [expr {[llength $wrong] == 0}] "inputs on the west edge, outputs on the east edge [lrange $wrong 0 5]"

    # Every partition's pin edge faces the spine: upright in the north row, mirrored in the south.
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set facing {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "ktex_pixel"} continue
        set north [expr {[[$inst getBBox] yMin] > $middle}]
        if {($north && [$inst getOrient] ne "R0") || (!$north && [$inst getOrient] ne "MX")} { lappend facing [$inst getName] }
    }
    verdict [expr {[llength $facing] == 0}] "partition pin edges face the spine $facing"

    # Plain channels: the gap between the partition columns.
    set columns {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "ktex_pixel"} { lappend columns [[$inst getBBox] xMin] [[$inst getBBox] xMax] }
    }
    set columns [lsort -integer -unique $columns]
    set gap [expr {([lindex $columns 2] - [lindex $columns 1]) / double($units)}]
    verdict [expr {$gap <= 12.0}] [format "plain channel between partition columns %.2f um, at most 12" $gap]
}

# SCAN CHAINS
# Each chain is followed from its scan_in through buffers to SI pins, and on from each flop's QN.
proc next_hop {net visited} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net in $seen} continue
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} { return [list end $bterm] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && $inst ni $visited} { return [list flop $inst] }
            if {[string match BUF* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return {}
}

set chains 0
set chained 0
set longest 0
set broken {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set visited {}
    set hop [next_hop [$bterm getNet] $visited]
    if {[lindex $hop 0] ne "flop"} continue
    while {[lindex $hop 0] eq "flop"} {
        set flop [lindex $hop 1]
        lappend visited $flop
        set hop [next_hop [[$flop findITerm QN] getNet] $visited]
    }
    if {[lindex $hop 0] ne "end"} { lappend broken [$bterm getName] }
    incr chains
    incr chained [llength $visited]
    set longest [expr {max($longest, [llength $visited])}]
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
verdict [expr {$chains == $scan_chains}] "$chains scan chains of this level, target $scan_chains"
verdict [expr {[llength $broken] == 0}] "every chain ends on a scan_out bit $broken"
verdict [expr {$chained == $flops}] "$chained of $flops scan flops on a chain"
verdict [expr {$longest <= 1000}] "longest chain $longest flops, at most 1000"

puts "floorplan_check: $level: $failures failed"
if {$failures} { exit 1 }
