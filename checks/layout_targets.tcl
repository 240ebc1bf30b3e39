set check layout_targets
set level $::env(KTEX_LEVEL)
set database [expr {[info exists ::env(KTEX_DATABASE)] ? $::env(KTEX_DATABASE) : "$::env(KTEX_BUILD)/$level/8_final.odb"}]
set utilization_low 53.5
set utilization_high 54.5
set channel_limit 12.0
set slvt_limit 28.0

if {![file exists $database]} {
    puts "$check: $level: FAIL, no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc verdict {ok message} {
    global check level failures
    puts "$check: $level: [expr {$ok ? "PASS" : "FAIL"}] $message"
    if {!$ok} { incr failures }
}

# CELL CLASSES
# Fill and decap are left out of every figure. Taps count toward utilization, not toward the Vt share.
set cells 0
set slvt 0
set area 0.0
set hard {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend hard $inst
        set area [expr {$area + double([$box getDX]) * [$box getDY]}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} continue
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}

# SLVT SHARE
if {$cells == 0} {
    verdict 0 "no logic cells in $database"
} else {
    set share [expr {100.0 * $slvt / $cells}]
    verdict [expr {$share <= $slvt_limit}] [format "SLVT %d of %d cells, %.1f%% (at most %.0f%%)" $slvt $cells $share $slvt_limit]
}

# UTILIZATION
# Cells, taps and macros over the core, in the band that the partition's die-area goal was sized for.
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
if {$level eq "ktex_pixel"} {
    verdict [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
        [format "utilization %.2f%% (%.1f%% to %.1f%%)" $utilization $utilization_low $utilization_high]
} else {
    puts [format "$check: $level: utilization %.1f%% (no target at the top)" $utilization]
}

# PLAIN CHANNELS
# A plain channel is the gap from a partition's edge to the nearest macro, partition or core edge that
# faces it. The gap between the two partition rows is the spine, a region of its own, and is left out.
if {$level eq "ktex_top"} {
    set partitions {}
    foreach inst $hard {
        if {[[$inst getMaster] getName] eq "ktex_pixel"} { lappend partitions $inst }
    }
    if {[llength $partitions] != 4} { verdict 0 "[llength $partitions] partitions, expected 4" }
    set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
    set widest 0.0
    foreach inst $partitions {
        set box [$inst getBBox]
        set north [expr {[$box yMin] > $middle}]
        foreach side {west east north south} {
            if {($side eq "south" && $north) || ($side eq "north" && !$north)} continue
            switch $side {
                west  { set gap [expr {[$box xMin] - [$core xMin]}]; set facing "core edge" }
                east  { set gap [expr {[$core xMax] - [$box xMax]}]; set facing "core edge" }
                north { set gap [expr {[$core yMax] - [$box yMax]}]; set facing "core edge" }
                south { set gap [expr {[$box yMin] - [$core yMin]}]; set facing "core edge" }
            }
            foreach other $hard {
                if {$other eq $inst} continue
                set them [$other getBBox]
                set across_x [expr {[$them yMin] < [$box yMax] && [$box yMin] < [$them yMax]}]
                set across_y [expr {[$them xMin] < [$box xMax] && [$box xMin] < [$them xMax]}]
                switch $side {
                    west  { set distance [expr {$across_x && [$them xMax] <= [$box xMin] ? [$box xMin] - [$them xMax] : ""}] }
                    east  { set distance [expr {$across_x && [$them xMin] >= [$box xMax] ? [$them xMin] - [$box xMax] : ""}] }
                    north { set distance [expr {$across_y && [$them yMin] >= [$box yMax] ? [$them yMin] - [$box yMax] : ""}] }
                    south { set distance [expr {$across_y && [$them yMax] <= [$box yMin] ? [$box yMin] - [$them yMax] : ""}] }
                }
                if {$distance ne "" && $distance < $gap} {
                    set gap $distance
                    set facing [$other getName]
                }
            }
            set microns [expr {$gap / $units}]
            set widest [expr {max($widest, $microns)}]
            verdict [expr {$microns <= $channel_limit}] \
                [format "channel %s of %s to %s: %.3f um (at most %.0f)" $side [$inst getName] $facing $microns $channel_limit]
        }
    }
    puts [format "$check: $level: widest plain channel %.3f um" $widest]
}

puts "$check: $level: $failures failed"
if {$failures} { exit 1 }
