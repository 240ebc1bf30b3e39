# STORE REGISTERS
# The palette register and the held write for each store pair belong in that pair's corner of
# the west strip. The timing-driven pass pulls some of them along the spine, and their write data
# then crossed half the die through 20 repeaters. After global placement every such register that
# lies outside its corner is moved to the nearest point inside it, and legalization follows in the
# placement stage. Bits 0 to 255 belong to the north pair and 256 to 511 to the south pair. The
# row bits above 511 serve all four macros and stay where they are.
set store_block [ord::get_db_block]
set store_core [$store_block getCoreArea]
set strip_east [$store_core xMax]
set store_rows {}
foreach inst [$store_block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "ktex_pixel"} { set strip_east [expr {min($strip_east, [$box xMin])}] }
    if {$master eq "fakeram_256x128"} {
        set side [expr {[$box yMin] > ([$store_core yMin] + [$store_core yMax]) / 2 ? "north" : "south"}]
        dict lappend store_rows $side [$box yMin] [$box yMax]
    }
}

set inset [expr {2 * [$store_block getDbUnitsPerMicron]}]
set moved 0
foreach inst [$store_block getInsts] {
    if {![regexp {^u_(?:west\.palette_q|store\.held_beat)\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} continue
    if {$bit > 511} continue
    set rows [dict get $store_rows [expr {$bit < 256 ? "north" : "south"}]]
    set low_x [expr {[$store_core xMin] + $inset}]
    set high_x [expr {$strip_east - $inset - [[$inst getMaster] getWidth]}]
    set low_y [expr {[tcl::mathfunc::min {*}$rows] + $inset}]
    set high_y [expr {[tcl::mathfunc::max {*}$rows] - $inset}]
    lassign [$inst getLocation] x y
    set inside_x [expr {min(max($x, $low_x), $high_x)}]
    set inside_y [expr {min(max($y, $low_y), $high_y)}]
    if {$inside_x == $x && $inside_y == $y} continue
    $inst setLocation $inside_x $inside_y
    incr moved
}
puts "store_registers: $moved registers moved into their store corner"
