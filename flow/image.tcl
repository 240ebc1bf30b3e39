set stage [expr {[info exists ::env(KTEX_IMAGE)] ? $::env(KTEX_IMAGE) : "placed"}]
set pictures $::env(KTEX_ROOT)/build/img
file mkdir $pictures
read_db $::env(KTEX_BUILD)/$::env(KTEX_LEVEL)/[dict get {placed 5_place.odb routed 8_final.odb} $stage]

# PICTURE
# Placed: cells and macros without wires. The viewer leaves out cells drawn under about one pixel,
# so the scale stays at 0.25 um a pixel.
# Routed: signal and clock wires over the cells, at a coarser scale that keeps the file small.
if {$stage eq "placed"} {
    save_image -resolution 0.25 \
        -display_option {{Nets/Signal} false} -display_option {{Nets/Power} false} \
        -display_option {{Nets/Ground} false} -display_option {{Nets/Clock} false} \
        $pictures/$::env(KTEX_LEVEL)_placed.png
} else {
    save_image -resolution $::env(KTEX_IMAGE_SCALE) \
        -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
        $pictures/$::env(KTEX_LEVEL)_routed.png
}
