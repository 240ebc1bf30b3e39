source flow/setup.tcl
read_physical_views
read_verilog $build/ktex_pixel/orfs/results/asap7/ktex_pixel/base/1_2_yosys.v
link_design ktex_pixel
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# OUTLINE
# The core holds the counted area at the utilization setting, with flops counted as their scan twins.
# Taps, buffers, the clock tree and hold repair come later and bring the routed partition to 54%.
# Its aspect ratio stays that of the spine-facing plan (130 x 82 um), and its height leaves the macro row on top.
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master getName] eq "fakeram7_256x32"} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
        set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {[$scan getWidth] * [$scan getHeight] / 1e6}]
    }
    set cell_area [expr {$cell_area + $area}]
}
if {[llength $macros] != 8} { error "expected 8 fakeram7_256x32 macros, found [llength $macros]" }

set aspect [expr {130.0 / 82.0}]
set site_width 0.054
set row_height 0.27
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set width [expr {round($core_area / $height / $site_width) * $site_width}]

# The macro row needs four pairs with channels of at least 10 um, so a small netlist is clamped to that.
set macro_width 8.36
set macro_height 42.0
set back_gap 4.0
set minimum_width [expr {8 * $macro_width + 4 * 10.0 + 3 * $back_gap}]
if {$width < $minimum_width} {
    puts "floorplan: width $width um is below the macro row's $minimum_width um, using that"
    set width [expr {ceil($minimum_width / $site_width) * $site_width}]
}
if {$height < $macro_height + 20.0} {
    set height [expr {ceil(($macro_height + 20.0) / $row_height) * $row_height}]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" $cell_area $macro_area $width $height]

# The core keeps four rows of margin inside the die, so the outer rails get their vias up to the straps.
set margin [expr {4 * $row_height}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "$margin $margin [expr {$margin + $width}] [expr {$margin + $height}]" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# MACROS
# Each tap's A and B buffers face each other across one pin channel (A mirrored, B upright),
# and pairs stand back to back along the edge away from the pins, flush with the core's top edge.
# Pairs are found from the read data: both buffers of a tap feed the same read-data registers.
proc read_data_loads {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![string match rd_out* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {$cell eq $inst} continue
            lappend loads [$cell getName]
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach next [[$output getNet] getITerms] { lappend loads [[$next getInst] getName] }
            }
        }
    }
    return [lsort -unique $loads]
}

set names {}
foreach inst $macros { lappend names [$inst getName] }
set macros {}
foreach name [lsort -dictionary $names] { lappend macros [$block findInst $name] }
set pairs {}
set paired {}
foreach first $macros {
    if {$first in $paired} continue
    set first_loads [read_data_loads $first]
    set best ""
    set best_common 0
    foreach second $macros {
        if {$second eq $first || $second in $paired} continue
        set common 0
        foreach load [read_data_loads $second] { if {$load in $first_loads} { incr common } }
        if {$common > $best_common} {
            set best $second
            set best_common $common
        }
    }
    if {$best ne ""} {
        lappend pairs [list $first $best]
        lappend paired $first $best
    }
}

# Without shared loads, the buffers are paired by names that differ only in a and b.
if {[llength $pairs] != 4} {
    puts "floorplan: read data gives [llength $pairs] pairs, pairing by name instead"
    set pairs {}
    foreach first $macros {
        set name [$first getName]
        foreach index [lsearch -all [split $name ""] a] {
            set partner [$block findInst [string replace $name $index $index b]]
            if {$partner ne "NULL"} { lappend pairs [list $first $partner] }
        }
    }
    if {[llength $pairs] != 4} { error "cannot pair the eight palette buffers" }
}

set channel [expr {($width - 8 * $macro_width - 3 * $back_gap) / 4.0}]
# place_macro snaps to the M4 track grid, so the row starts one M4 pitch low to stay inside the core.
set macro_y [expr {$margin + $height - $macro_height - 0.048}]
set x $margin
foreach pair $pairs {
    lassign $pair buffer_a buffer_b
    place_macro -macro_name [$buffer_a getName] -location "$x $macro_y" -orientation MY
    set x [expr {$x + $macro_width + $channel}]
    place_macro -macro_name [$buffer_b getName] -location "$x $macro_y" -orientation R0
    set x [expr {$x + $macro_width + $back_gap}]
    puts "floorplan: pair [$buffer_a getName] [$buffer_b getName], channel [format %.2f $channel] um"
}

# PINS
# Pins sit on the spine edge (south here, north once mirrored at the top) in three groups, west to east.
set pixel_pins [get_ports {rst_n scan_en scan_in[*] pix_valid pix_commit pix_data[*]}]
set palette_pins [get_ports {pal_valid pal_addr[*] pal_data[*] pal_format[*]}]
set result_pins [get_ports {res_valid res_data[*] scan_out[*]}]
set_io_pin_constraint -pin_names $pixel_pins -region "bottom:[expr {$margin + 2}]-[expr {$margin + 0.42 * $width}]"
set_io_pin_constraint -pin_names $palette_pins -region "bottom:[expr {$margin + 0.46 * $width}]-[expr {$margin + 0.62 * $width}]"
set_io_pin_constraint -pin_names $result_pins -region "bottom:[expr {$margin + 0.70 * $width}]-[expr {$margin + $width - 2}]"
# The clock pin lies on M6, a trunk layer of both levels, 2 um along the edge and two M6 tracks
# deep, so that the top's trunk lands on it from M7 inside the pin and the partition's own trunk
# leaves it on M6. On M5 the top could reach it only on M5 outside the pin's shape, since the
# partition's view obstructs M5 and M6 over the whole outline (trial X26). It is placed first, at
# the west end of the edge ahead of the pixel group, and place_pins keeps the other pins clear of it.
place_pin -pin_name clk -layer M6 -pin_size {2.0 0.128} \
    -location [list [expr {$margin + 1.0}] 0.064]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.144

# TAPS
# Rows in the pin channels and between pairs would be too short for a tap, so the x halo removes them.
set halo_x [expr {max($channel, $back_gap) / 2.0 + 0.5}]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x -halo_width_y $macro_halo

# CLOCK PIN ROWS
# An SRAM's clock pin lies 0.6 um below the core's top edge, 40 um above the last full row.
# Short rows at the top of each pin channel, clear of the macro halo and with a tap at each end,
# let the SRAMs' clock buffers stand beside their pins. A placement blockage keeps logic out of
# them, since it would sit 40 um from its drivers, and the clock tree stage turns it into a fence.
set site [[lindex [$block getRows] 0] getSite]
set tap [$db findMaster TAPCELL_ASAP7_75t_L]
set units [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set clock_rows 4
set index 0
foreach pair $pairs {
    lassign $pair buffer_a buffer_b
    set left [expr {[[$buffer_a getBBox] xMax] + round($macro_halo * $units)}]
    set left [expr {[$core_box xMin] + int(ceil(double($left - [$core_box xMin]) / $site_dbu)) * $site_dbu}]
    set right [expr {[[$buffer_b getBBox] xMin] - round($macro_halo * $units)}]
    set sites [expr {($right - $left) / $site_dbu}]
    for {set row 1} {$row <= $clock_rows} {incr row} {
        set y [expr {[$core_box yMax] - $row * $row_dbu}]
        set orient [expr {(($y - [$core_box yMin]) / $row_dbu) % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block clock_row_${index}_$row $site $left $y $orient HORIZONTAL $sites $site_dbu
        foreach x [list $left [expr {$left + $sites * $site_dbu - [$tap getWidth]}]] {
            set cell [odb::dbInst_create $block $tap clock_tap_${index}_${row}_$x]
            $cell setOrient $orient
            $cell setLocation $x $y
            $cell setPlacementStatus FIRM
        }
    }
    odb::dbBlockage_create $block [expr {$left + [$tap getWidth]}] [expr {[$core_box yMax] - $clock_rows * $row_dbu}] \
        [expr {$left + $sites * $site_dbu - [$tap getWidth]}] [$core_box yMax]
    incr index
}

# SCAN FLOPS
source flow/scan_replace.tcl

write_db $build/ktex_pixel/2_floorplan.odb
