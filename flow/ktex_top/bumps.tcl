source flow/$::env(KTEX_LEVEL)/settings.tcl
read_db $::env(KTEX_BUILD)/ktex_top/3_pdn.odb
set block [ord::get_db_block]

# BUMP ARRAY
# The array of the grid's straps: half-pitch positions centred on the die, an even number of rows,
# VDD where both indices are even and VSS where both are odd.
set die [$block getDieArea]
set columns [expr {int(([$die dx] / 1000.0 - $bump_size) / ($bump_pitch / 2.0)) + 1}]
set rows [expr {int(([$die dy] / 1000.0 - $bump_size) / ($bump_row_pitch / 2.0)) + 1}]
set rows [expr {$rows - $rows % 2}]
set first_x [expr {([$die dx] / 1000.0 - ($columns - 1) * $bump_pitch / 2.0) / 2.0}]
set first_y [expr {([$die dy] / 1000.0 - ($rows - 1) * $bump_row_pitch / 2.0) / 2.0}]

# M9 STRAPS
set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# SOURCE POINTS
# Five points along each strap under a pad, 3 um apart, stand for the pad's 16 um of contact.
set points {VDD {} VSS {}}
set pads {VDD 0 VSS 0}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        if {$i % 2 != $j % 2} continue
        set name [expr {$i % 2 == 0 ? "VDD" : "VSS"}]
        set x [expr {round(1000 * ($first_x + $i * $bump_pitch / 2.0))}]
        set y [expr {round(1000 * ($first_y + $j * $bump_row_pitch / 2.0))}]
        set reach [expr {round(500 * $bump_size)}]
        dict incr pads $name
        set before [llength [dict get $points $name]]
        foreach strap [dict get $straps $name] {
            lassign $strap x_low y_low x_high y_high
            if {$x_high < $x - $reach || $x_low > $x + $reach} continue
            foreach shift {-6000 -3000 0 3000 6000} {
                set point_y [expr {$y + $shift}]
                if {$point_y < $y_low || $point_y > $y_high} continue
                dict lappend points $name [format {["M9", %.3f, %.3f]} [expr {($x_low + $x_high) / 2000.0}] [expr {$point_y / 1000.0}]]
            }
        }
        if {[llength [dict get $points $name]] == $before} { error "bumps: no $name strap under the pad at $x $y" }
    }
}

set handle [open $::env(KTEX_ROOT)/signoff/ktex_top.sources.toml w]
puts $handle "# Written by flow/ktex_top/bumps.tcl from the top's grid; do not edit."
puts $handle "\[power\]"
foreach name {VDD VSS} {
    if {![llength [dict get $points $name]]} { error "bumps: no $name strap under any pad" }
    puts $handle "sources.$name = \["
    puts $handle "    [join [dict get $points $name] ",\n    "],"
    puts $handle "\]"
}
close $handle
puts "bumps: [dict get $pads VDD] VDD pads with [llength [dict get $points VDD]] points, [dict get $pads VSS] VSS pads with [llength [dict get $points VSS]] points"
