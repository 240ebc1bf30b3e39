set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(KTEX_LEVEL)
set build $::env(KTEX_BUILD)
set corners [expr {[info exists ::env(KTEX_CORNER)] ? $::env(KTEX_CORNER) : "SS"}]
set corner [lindex $corners 0]
set repair_design_options {}
source flow/$level/settings.tcl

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
# A trunk net is a clock net whose loads are all clock buffers, inverters or clock gates, found
# from the clk port down through the tree.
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
