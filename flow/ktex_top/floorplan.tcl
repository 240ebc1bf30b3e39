source flow/setup.tcl
read_physical_views
read_verilog $build/ktex_top/orfs/results/asap7/ktex_top/base/1_2_yosys.v
link_design ktex_top
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# OUTLINE
# Two partition rows either side of a 45 um spine, a 52 um west strip for the store and the west
# registers, a 12 um east strip for the east registers, and one plain channel between the columns.
set partition [$db findMaster ktex_pixel]
set partition_width [expr {[$partition getWidth] / 1000.0}]
set partition_height [expr {[$partition getHeight] / 1000.0}]
set spine 45.0
set west_strip 52.0
set east_strip 12.0
set channel $plain_channel
set site_width 0.054
set row_height 0.27
set margin [expr {4 * $row_height}]
# The core width is rounded down to the site grid, so the east strip stays within the 12 um channel limit.
set width [expr {floor(($west_strip + 2 * $partition_width + $channel + $east_strip) / $site_width) * $site_width}]
set height [expr {ceil((2 * $partition_height + $spine) / $row_height) * $row_height}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um" $die_width $die_height $partition_width $partition_height]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "$margin $margin [expr {$margin + $width}] [expr {$margin + $height}]" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
# u_pixel0 to u_pixel3 go north-west, north-east, south-west and south-east. The south pair is
# mirrored about x, so every pin edge faces the spine. Positions snap to the row grid.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ktex_pixel"} { lappend partitions [$inst getName] }
}
if {[llength $partitions] != 4} { error "expected 4 ktex_pixel instances, found [llength $partitions]" }
set west_x [expr {$margin + $west_strip}]
set east_x [expr {$west_x + $partition_width + $channel}]
set north_y [expr {$margin + $height - $partition_height}]
set south_y $margin
set places [list \
    [list $west_x $north_y R0] [list $east_x $north_y R0] \
    [list $west_x $south_y MX] [list $east_x $south_y MX]]
foreach name [lsort -dictionary $partitions] place $places {
    lassign $place x y orientation
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {round($y / $row_height) * $row_height}]
    place_macro -macro_name $name -location "$x $y" -orientation $orientation
    puts "floorplan: $name at $x $y $orientation"
}

# PALETTE STORE
# Two pairs in the west strip's north-west and south-west corners. In each pair the macros face
# each other across one pin channel, and the read data (low in R0) faces the spine, so the south
# pair is mirrored about x.
set store {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend store [$inst getName] }
}
if {[llength $store] != 4} { error "expected 4 fakeram_256x128 macros, found [llength $store]" }
set store [lsort -dictionary $store]
set store_width 16.72
set store_height 84.0
set store_channel 12.0
set store_x [expr {$margin + 4.0}]
set partner_x [expr {$store_x + $store_width + $store_channel}]
# place_macro snaps to the M4 track grid, so the north pair starts one M4 pitch low to stay inside the core.
set north_store_y [expr {$margin + $height - $store_height - 0.048}]
set places [list \
    [list $store_x $north_store_y MY] [list $partner_x $north_store_y R0] \
    [list $store_x $margin R180] [list $partner_x $margin MX]]
foreach name $store place $places {
    lassign $place x y orientation
    place_macro -macro_name $name -location "$x $y" -orientation $orientation
    puts "floorplan: $name at $x $y $orientation"
}

source flow/ktex_top/pins.tcl

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS
source flow/scan_replace.tcl

write_db $build/ktex_top/2_floorplan.odb
