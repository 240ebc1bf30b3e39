set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(KTEX_LEVEL)
set build $::env(KTEX_BUILD)
set corners [expr {[info exists ::env(KTEX_CORNER)] ? $::env(KTEX_CORNER) : "SS"}]
set corner [lindex $corners 0]
set repair_design_options {}
source flow/$level/settings.tcl
# A study can turn the trunk pass on or off for one build without touching the level's settings.
if {[info exists ::env(KTEX_TRUNK_FIRST)]} { set trunk_first $::env(KTEX_TRUNK_FIRST) }

# LIBERTY
# A list such as "SS FF" loads one timing corner for each, so that setup and hold repair see both.
source $platform/liberty_suppressions.tcl
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach view_corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
    foreach vt {LVT SLVT} {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            read_liberty {*}$corner_option [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${view_corner}_nldm_2*.lib*] 0]
        }
    }
    if {$level eq "ktex_pixel"} {
        read_liberty {*}$corner_option $platform/lib/NLDM/fakeram7_256x32.lib
    } else {
        read_liberty {*}$corner_option $platform/lib/NLDM/fakeram_256x128.lib
        read_liberty {*}$corner_option $build/ktex_pixel/ktex_pixel_[dict get {SS slow TT typ FF fast} $view_corner].lib
    }
}

# LIBRARY EXCHANGE FORMAT
proc read_physical_views {} {
    global platform level build
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    if {$level eq "ktex_pixel"} {
        read_lef $platform/lef/fakeram7_256x32.lef
    } else {
        read_lef $platform/lef/fakeram_256x128.lef
        read_lef $build/ktex_pixel/ktex_pixel.lef
    }
}

# CONSTRAINTS AND ESTIMATES
# Called once the design is linked or read.
# Fractional drives are barred as in the platform, and DFFHQx4 because it has no scan twin.
# Clock nets are estimated on the trunk's lower layer, since the platform's average (51 ohm/um) is far above M5 and M6.
proc read_constraints {{mode func}} {
    global level platform
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
    read_sdc constraints/$level.$mode.sdc
    source $platform/setRC.tcl
    set_wire_rc -clock -layer [lindex $::ktex_clock_trunk_layers 0]
}

# CLOCK TRUNK NETS
# A trunk net is a clock net whose loads are all clock buffers, inverters, clock gates or partition
# clock pins, found from the clk port down through the tree.
proc clock_trunk_nets {} {
    set block [ord::get_db_block]
    set pending [list [[$block findBTerm clk] getNet]]
    set trunks {}
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set trunk 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            # A partition's clock pin ends a trunk at the top: it lies on M6, a trunk layer of both levels.
            if {[[$inst getMaster] getName] eq "ktex_pixel" && [[$iterm getMTerm] getName] eq "clk"} continue
            set output ""
            foreach {pattern pin} {BUF* Y INV* Y HB* Y ICG* GCLK} {
                if {[string match $pattern [[$inst getMaster] getName]]} { set output [$inst findITerm $pin] }
            }
            if {$output ne "" && [[$iterm getMTerm] getName] in {A CLK}} {
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            } else {
                set trunk 0
            }
        }
        if {$trunk} { lappend trunks $net }
    }
    return $trunks
}

# BOX SUBTRACTION
# The pieces of a box {x0 y0 x1 y1} that lie outside a hole.
proc subtract_box {box hole} {
    lassign $box x0 y0 x1 y1
    lassign $hole hx0 hy0 hx1 hy1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} { return [list $box] }
    set pieces {}
    if {$hx0 > $x0} { lappend pieces [list $x0 $y0 $hx0 $y1] }
    if {$hx1 < $x1} { lappend pieces [list $hx1 $y0 $x1 $y1] }
    set middle_x0 [expr {max($x0, $hx0)}]
    set middle_x1 [expr {min($x1, $hx1)}]
    if {$hy0 > $y0} { lappend pieces [list $middle_x0 $y0 $middle_x1 $hy0] }
    if {$hy1 < $y1} { lappend pieces [list $middle_x0 $hy1 $middle_x1 $y1] }
    return $pieces
}

# TRUNK CELLS
# The trunk stage closes the layers below the trunk everywhere but over the cells on trunk nets.
# Each of those cells keeps free sites on either side and free rows above and below, so that no
# neighbour's pins lie under the edge of its opening. Fixed cells, the taps and the buffers in the
# clock pin rows, stay where they are.
proc trunk_cells {} {
    set cells {}
    foreach net [clock_trunk_nets] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] eq "CORE"} { dict set cells [$inst getName] $inst }
        }
    }
    return [dict values $cells]
}

proc trunk_clearances {padding {held {}}} {
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set core [$block getCoreArea]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {PLACED NONE UNPLACED} || ![string match CORE* [[$inst getMaster] getType]]} continue
        set box [$inst getBBox]
        dict lappend fixed [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set blockages {}
    foreach inst [trunk_cells] {
        if {[$inst getPlacementStatus] ne "PLACED" && $inst ni $held} continue
        set box [$inst getBBox]
        set x0 [expr {max([$core xMin], [$box xMin] - $padding * $site_width)}]
        set x1 [expr {min([$core xMax], [$box xMax] + $padding * $site_width)}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set rows {}
        if {[$box yMin] - $height >= [$core yMin]} { lappend rows [list $x0 [expr {[$box yMin] - $height}] $x1 [$box yMin]] }
        if {[$box yMax] + $height <= [$core yMax]} { lappend rows [list $x0 [$box yMax] $x1 [expr {[$box yMax] + $height}]] }
        foreach row $rows {
            set pieces [list $row]
            if {[dict exists $fixed [lindex $row 1]]} {
                foreach hole [dict get $fixed [lindex $row 1]] {
                    set remaining {}
                    foreach piece $pieces { lappend remaining {*}[subtract_box $piece $hole] }
                    set pieces $remaining
                }
            }
            foreach piece $pieces { lappend blockages [odb::dbBlockage_create $block {*}$piece] }
        }
    }
    return $blockages
}

# TRUNK LANDINGS
# A trunk comes down to its cell through a via from the lowest trunk layer, whose landing on the
# layer below must lie inside the cell. A track of either layer is free when its wire clears the
# supply straps of that layer by the wide-metal spacing. At the top the M6 straps of the core
# grid cover every track over about three rows in twenty (trial X18: 43 of 343 trunk cells).
proc supply_straps {layer} {
    set straps {}
    foreach name {VDD VSS} {
        foreach special [[[ord::get_db_block] findNet $name] getSWires] {
            foreach box [$special getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                set width [expr {min([$box getDX], [$box getDY])}]
                set spacing [expr {[$layer hasV55SpacingRules] ? [$layer findV55Spacing $width 0] : [$layer getSpacing]}]
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $spacing]
            }
        }
    }
    return $straps
}

proc free_tracks {layer straps box inset} {
    lassign $box x0 y0 x1 y1
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    lassign [expr {$horizontal ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}] origin count step
    lassign [expr {$horizontal ? [list $y0 $y1 $x0 $x1] : [list $x0 $x1 $y0 $y1]}] low high along_low along_high
    set free 0
    for {set track [expr {$origin + $step * max(0, int(ceil(double($low + $inset - $origin) / $step)))}]} {$track <= $high - $inset} {incr track $step} {
        set clear 1
        foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1 spacing
            lassign [expr {$horizontal ? [list $sx0 $sy0 $sx1 $sy1] : [list $sy0 $sx0 $sy1 $sx1]}] a0 b0 a1 b1
            set reach [expr {[$layer getWidth] / 2 + $spacing}]
            if {$a0 < $along_high && $a1 > $along_low && $track + $reach > $b0 && $track - $reach < $b1} { set clear 0; break }
        }
        incr free $clear
    }
    return $free
}

proc trunk_landings {box} {
    global trunk_strap_cache
    set tech [ord::get_db_tech]
    set trunk [$tech findLayer [lindex $::ktex_clock_trunk_layers 0]]
    set below [$tech findRoutingLayer [expr {[$trunk getRoutingLevel] - 1}]]
    foreach layer [list $trunk $below] {
        if {![info exists trunk_strap_cache($layer)]} { set trunk_strap_cache($layer) [supply_straps $layer] }
    }
    foreach via [$tech getVias] {
        if {![$via isDefault] || [$via getBottomLayer] ne $below} continue
        foreach part [$via getBoxes] {
            if {[$part getTechLayer] eq $below} { set landing $part }
        }
    }
    set inset [expr {[$trunk getDirection] eq "HORIZONTAL" ? [$landing yMax] : [$landing xMax]}]
    if {[free_tracks $below $trunk_strap_cache($below) $box [expr {[$below getWidth] / 2}]] == 0} { return 0 }
    return [free_tracks $trunk $trunk_strap_cache($trunk) $box $inset]
}

proc clear_of_trunks {inst place taken gap} {
    lassign $place x0 y0 x1 y1
    set height [expr {$y1 - $y0}]
    dict for {other box} $taken {
        if {$other eq $inst} continue
        lassign $box a0 b0 a1 b1
        if {$a0 - $gap < $x1 + $gap && $a1 + $gap > $x0 - $gap && $b0 - $height < $y1 && $b1 + $height > $y0} { return 0 }
    }
    return 1
}

# Trunk cells with fewer free landings than the minimum, or with another trunk cell inside their
# padding or in the rows beside them, move to the nearest place with enough landings, clear of
# fixed cells and of the other trunk cells. Trial X18 left 28 such pairs, most of them in the
# store's delay chains, where one net ran through the other cell's opening. All trunk cells are then
# held while the legalizer makes room and while their clearances are legalized, since the
# clearances' legalization left 15 of them short of landings again. The caller releases them.
proc move_trunk_cells {minimum padding displacement} {
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {PLACED NONE UNPLACED}} continue
        set box [$inst getBBox]
        set key [expr {[[$inst getMaster] getType] eq "BLOCK" ? "block" : [$box yMin]}]
        dict lappend fixed $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set cells [trunk_cells]
    set taken {}
    foreach inst $cells {
        set box [$inst getBBox]
        dict set taken $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set gap [expr {$padding * $site_width}]
    set moved {}
    set stuck {}
    foreach inst $cells {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set place [dict get $taken $inst]
        if {[trunk_landings $place] >= $minimum && [clear_of_trunks $inst $place $taken $gap]} continue
        lassign $place x0 y0 x1 y1
        set width [expr {$x1 - $x0}]
        set height [expr {$y1 - $y0}]
        set candidates {}
        for {set row_step -8} {$row_step <= 8} {incr row_step} {
            for {set site_step -24} {$site_step <= 24} {incr site_step} {
                lappend candidates [list [expr {abs($row_step) * $height + abs($site_step) * $site_width}] $site_step $row_step]
            }
        }
        set best ""
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate distance site_step row_step
            set x [expr {$x0 + $site_step * $site_width}]
            set y [expr {$y0 + $row_step * $height}]
            if {![dict exists $rows $y]} continue
            set orient ""
            foreach row [dict get $rows $y] {
                lassign $row row_x0 row_x1 row_orient
                if {$x >= $row_x0 && $x + $width <= $row_x1} { set orient $row_orient }
            }
            if {$orient eq ""} continue
            set place [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
            set clear 1
            set nearby [concat [expr {[dict exists $fixed $y] ? [dict get $fixed $y] : {}}] [expr {[dict exists $fixed block] ? [dict get $fixed block] : {}}]]
            foreach other $nearby {
                lassign $other a0 b0 a1 b1
                if {$a0 < $x + $width && $a1 > $x && $b0 < $y + $height && $b1 > $y} { set clear 0; break }
            }
            if {$clear && [clear_of_trunks $inst $place $taken $gap] && [trunk_landings $place] >= $minimum} {
                set best [list $x $y $orient]
                break
            }
        }
        if {$best eq ""} {
            lappend stuck [$inst getName]
            continue
        }
        lassign $best x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict set taken $inst [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        lappend moved $inst
    }
    set held $moved
    foreach inst $cells {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
    detailed_placement -max_displacement $displacement
    puts "trunk landings: [llength $moved] trunk cells moved to clear places with $minimum free landings, [llength $stuck] left: $stuck"
    return $held
}

# HELD CLOCK TRUNKS
# The detailed router rips up and reroutes any regular net near a violation, the trunks too, so
# routed trunks are copied into special wiring and turned special while other nets are routed.
# The router drops a special net's own wire, so the wire is detached and attached again after.
# Their guides go as well, since the router stops on a special net's guide (DRT-0218), and so do
# their pins' stored access points, or the router crashes where it writes its own (SIGSEGV in
# dbITerm::setAccessPoint).
proc hold_clock_trunks {nets} {
    set held {}
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set special [odb::dbSWire_create $net ROUTED]
        set walker [odb::dbWirePathItr]
        $walker begin $wire
        while {[$walker getNextPath $path]} {
            while {[$walker getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    odb::dbSBox_create $special $via $x $y NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
            }
        }
        $wire detach
        $net clearGuides
        foreach iterm [$net getITerms] { $iterm clearPrefAccessPoints }
        $net setSpecial
        lappend held [list $net $wire]
    }
    return $held
}

proc release_clock_trunks {held} {
    foreach pair $held {
        lassign $pair net wire
        foreach special [$net getSWires] { odb::dbSWire_destroy $special }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        $wire attach $net
    }
}

# NON-DEFAULT RULES
# The trunks were routed as special wiring, and the nets beside them to the kit's spacing, so a
# route that takes the trunks as regular nets lifts their rules while it runs.
proc lift_nondefault_rules {} {
    set rules {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] eq "NULL"} continue
        lappend rules $net [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
    }
    puts "route: [expr {[llength $rules] / 2}] nets routed without their non-default rule"
    return $rules
}

proc restore_nondefault_rules {rules} {
    foreach {net rule} $rules { $net setNonDefaultRule $rule }
}
