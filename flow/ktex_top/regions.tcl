# STORE REGIONS
# The palette register and the held write for each store pair must stay in that pair's corner
# of the west strip. The placer otherwise pulls some of them along the spine with their scan
# neighbours, and their write data then crossed half the die. Bits 0 to 255 belong to the north
# pair and 256 to 511 to the south pair. The row bits above 511 serve all four macros and stay free.
set region_block [ord::get_db_block]
set region_units [$region_block getDbUnitsPerMicron]
set strip_east [[$region_block getCoreArea] xMax]
set store_boxes {}
foreach inst [$region_block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "ktex_pixel"} { set strip_east [expr {min($strip_east, [$box xMin] - 2 * $region_units)}] }
    if {$master eq "fakeram_256x128"} {
        set side [expr {[$box yMin] > ([[$region_block getCoreArea] yMin] + [[$region_block getCoreArea] yMax]) / 2 ? "north" : "south"}]
        dict lappend store_boxes $side [$box yMin] [$box yMax]
    }
}

foreach side {north south} first {0 256} {
    set region [odb::dbRegion_create $region_block store_$side]
    $region setRegionType INCLUSIVE
    set rows [dict get $store_boxes $side]
    odb::dbBox_create $region [[$region_block getCoreArea] xMin] [tcl::mathfunc::min {*}$rows] \
        $strip_east [tcl::mathfunc::max {*}$rows]
    set group [odb::dbGroup_create $region store_$side]
    set members 0
    foreach inst [$region_block getInsts] {
        if {![regexp {^u_(?:west\.palette_q|store\.held_beat)\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} continue
        if {$bit < $first || $bit >= $first + 256} continue
        $group addInst $inst
        incr members
    }
    puts "regions: store_$side holds $members registers"
}
