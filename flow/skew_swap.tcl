# SKEW BY THRESHOLD SWAP
# The top's tree stage balances its branches on placement parasitics and can only take delay out
# of the latest branch; on the routed top its registers spread over 53.4 ps (release run R12),
# with every early branch ending below a clock cell whose whole subtree is early. Each of those
# cells moves from SLVT to its LVT twin, which has the same footprint and pins, so no wire changes
# and the round's extraction stands. A swap adds 3 to 7 ps below the cell.
# Sourced by flow/eco.tcl in the first round, with the route stage's extraction loaded; the
# report goes to the folder named by the caller's variable reports.
#
# Balanced sinks are the top's register clock pins, as in the clock targets check: not the
# partitions' own sinks, and not the store's macros, whose designed lead is set afterwards.
proc skew_balanced_sinks {} {
    set sinks {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[regexp {^u_pixel\d+/} $name] || [string match u_store.u_store*.u_macro/clk $name]} continue
        if {[get_property [get_property [get_cells -of_objects $pin] liberty_cell] is_memory]} continue
        lappend sinks $pin
    }
    return $sinks
}

proc skew_arrivals {sinks} {
    set out {}
    foreach pin $sinks { lappend out [list [get_property $pin arrival_max_rise] $pin] }
    return [lsort -real -index 0 $out]
}

# Registers below a clock cell and the number of other sinks (partitions, macros) below it.
proc skew_subtree {inst} {
    set registers {}
    set others 0
    set pending {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
                lappend registers [$iterm getName]
                continue
            }
            if {[$master isBlock]} { incr others; continue }
            foreach out [$load getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
            }
        }
    }
    return [list $registers $others]
}

# The clock cells from a sink up to the port, nearest the sink first.
proc skew_path_cells {iterm} {
    set cells {}
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend cells $inst
        set next ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
                set next $input
            }
        }
        if {$next eq ""} break
        set iterm $next
    }
    return $cells
}

proc skew_latest {names} {
    set latest -1e9
    foreach name $names {
        set arrival [get_property [sta::find_pin $name] arrival_max_rise]
        if {$arrival > $latest} { set latest $arrival }
    }
    return $latest
}

# Worst transition at the loads of a cell's output.
proc skew_output_slew {inst} {
    set worst 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set slew [get_property [sta::find_pin [$load getName]] slew_max]
            if {$slew > $worst} { set worst $slew }
        }
    }
    return $worst
}

proc lvt_twin {master} {
    if {![string match *_ASAP7_75t_SL $master] || [string match ICG* $master]} { return "" }
    return [string range $master 0 end-2]L
}

# Raises the earliest sink's branch, highest cell first, until the balanced sinks lie within the
# window. A swap is undone if the subtree's latest sink would come within 0.5 ps of the level's
# latest, if the level's latest moves, or if a pin below the cell would pass the slew bound.
proc balance_by_threshold {window slew_bound report} {
    set db [ord::get_db]
    set sinks [skew_balanced_sinks]
    set arrivals [skew_arrivals $sinks]
    set latest [lindex $arrivals end 0]
    set handle [open $report w]
    puts $handle [format "before: %d balanced sinks, %.1f to %.1f ps, skew %.1f ps" \
        [llength $sinks] [lindex $arrivals 0 0] $latest [expr {$latest - [lindex $arrivals 0 0]}]]
    set tried {}
    set swapped 0
    while {1} {
        set arrivals [skew_arrivals $sinks]
        if {$latest - [lindex $arrivals 0 0] <= $window} break
        set done 0
        foreach sink $arrivals {
            lassign $sink arrival pin
            if {$latest - $arrival <= $window} break
            foreach inst [lreverse [skew_path_cells [lindex [sta::sta_to_db_pin $pin] 0]]] {
                if {[dict exists $tried [$inst getName]]} continue
                set master [[$inst getMaster] getName]
                set twin [lvt_twin $master]
                if {$twin eq ""} continue
                lassign [skew_subtree $inst] registers others
                if {$others || ![llength $registers]} continue
                set before [skew_latest $registers]
                if {$before > $latest - 6.0} continue
                dict set tried [$inst getName] 1
                $inst swapMaster [$db findMaster $twin]
                set after [skew_latest $registers]
                set level_latest [lindex [skew_arrivals $sinks] end 0]
                set slew [skew_output_slew $inst]
                if {$after > $latest - 0.5 || $level_latest > $latest + 0.3 || $slew > $slew_bound} {
                    $inst swapMaster [$db findMaster $master]
                    continue
                }
                puts $handle [format "swap %s %s to %s: %d registers, +%.1f ps, slew %.1f ps" \
                    [$inst getName] $master $twin [llength $registers] [expr {$after - $before}] $slew]
                incr swapped
                set done 1
                break
            }
            if {$done} break
        }
        if {!$done} break
    }
    set arrivals [skew_arrivals $sinks]
    set sum 0.0
    foreach sink $arrivals { set sum [expr {$sum + [lindex $sink 0]}] }
    set mean [expr {$sum / [llength $arrivals]}]
    puts $handle [format "after: %d cells swapped, %.1f to %.1f ps, skew %.1f ps, mean %.1f ps" \
        $swapped [lindex $arrivals 0 0] [lindex $arrivals end 0] \
        [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}] $mean]
    close $handle
    puts "skew_swap: $swapped cells swapped, skew [format %.1f [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]] ps"
    return $mean
}

# The store's macros lead the balanced mean by the designed offset. Raising the early branches
# raises the mean, and each macro's own delay chain then takes LVT cells, one at a time from the
# macro up, as long as that brings its lead nearer the offset.
proc store_lead_by_threshold {mean lead report} {
    set db [ord::get_db]
    set handle [open $report a]
    foreach pin [get_pins u_store.u_store*.u_macro/clk] {
        set now [expr {$mean - [get_property $pin arrival_max_rise]}]
        set start $now
        set swaps 0
        foreach inst [skew_path_cells [lindex [sta::sta_to_db_pin $pin] 0]] {
            set master [[$inst getMaster] getName]
            set twin [lvt_twin $master]
            if {$twin eq ""} continue
            lassign [skew_subtree $inst] registers others
            if {[llength $registers] || $others != 1} break
            $inst swapMaster [$db findMaster $twin]
            set next [expr {$mean - [get_property $pin arrival_max_rise]}]
            if {abs($next - $lead) >= abs($now - $lead)} {
                $inst swapMaster [$db findMaster $master]
                break
            }
            set now $next
            incr swaps
        }
        puts $handle [format "store %s: lead %.1f ps, %d chain cells swapped, lead now %.1f ps (designed %.1f)" \
            [get_full_name $pin] $start $swaps $now $lead]
    }
    close $handle
}
