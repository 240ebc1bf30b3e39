#!/usr/bin/env tclsh

proc fail {message} {
    puts stderr "automotive: ERROR: $message"
    exit 1
}

# ARGUMENTS
array set option {
    -level ""
    -output ""
    -data_transition 90
    -clock_transition 60
    -trunk_layers ""
    -cell_derate {0.95 1.092}
    -net_derate {0.95 1.05}
    -macro_derate {0.90 1.144}
    -vt {LVT SLVT}
}
if {[llength $argv] % 2} { fail "options come in pairs: $argv" }
foreach {name value} $argv {
    if {![info exists option($name)]} { fail "unknown option $name" }
    set option($name) $value
}

set levels {
    ktex_pixel {trunk {M5 M6} macros {fakeram7_256x32}}
    ktex_top   {trunk {M6 M7} macros {fakeram_256x128}}
}
if {![dict exists $levels $option(-level)]} { fail "level must be one of [dict keys $levels]" }
if {$option(-output) eq ""} { fail "-output is required" }
if {$option(-trunk_layers) eq ""} {
    set option(-trunk_layers) [dict get $levels $option(-level) trunk]
}
set macros [dict get $levels $option(-level) macros]

set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
if {![file isdirectory $platform]} { fail "no ASAP7 platform at $platform" }

# FLOW DEFAULTS
set handle [open $platform/config.mk]
set config [read $handle]
close $handle
foreach name {MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![regexp -line "^export\\s+$name\\s+\\??=\\s*(\\S+)" $config -> kit($name)]} {
        fail "$name not found in $platform/config.mk"
    }
}

# TECHNOLOGY LAYERS
set tech_lef [glob -nocomplain $platform/lef/asap7_tech_*.lef]
if {[llength $tech_lef] != 1} { fail "expected one technology LEF in $platform/lef, found [llength $tech_lef]" }
set handle [open [lindex $tech_lef 0]]
set lef [read $handle]
close $handle
set routing_layers {}
foreach {-> name body} [regexp -all -inline -line {^LAYER\s+(\S+)\s*\n((?:(?!^END).*\n)*)} $lef] {
    if {[regexp {TYPE\s+ROUTING} $body]} {
        if {![regexp {DIRECTION\s+(\S+)} $body -> direction]} { fail "routing layer $name has no DIRECTION in the technology LEF" }
        lappend routing_layers $name
        set layer_direction($name) $direction
    }
}
foreach name [array names kit *LAYER] {
    if {$kit($name) ni $routing_layers} { fail "flow default $name=$kit($name) is not a routing layer of the technology LEF" }
}

# LIBERTY LIMITS
# Every slew limit is read in the file's own time unit and compared in ps.
proc liberty_transitions {path} {
    set handle [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $handle }
    set text [read $handle]
    close $handle
    if {![regexp {time_unit\s*:\s*"?1\s*(ps|ns)"?} $text -> unit]} { fail "no time_unit of 1ps or 1ns in $path" }
    set scale [dict get {ps 1.0 ns 1000.0} $unit]
    set values {}
    foreach {-> value} [regexp -all -inline {max_transition\s*:\s*([0-9.eE+-]+)} $text] {
        lappend values [expr {$value * $scale}]
    }
    if {![llength $values]} { fail "no max_transition in $path" }
    return $values
}

set liberty_files {}
foreach vt $option(-vt) {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_*_nldm_2*.lib*]
    if {![llength $found]} { fail "no $vt Liberty files under $platform/lib/NLDM" }
    lappend liberty_files {*}$found
}
foreach macro $macros {
    set path $platform/lib/NLDM/$macro.lib
    if {![file exists $path]} { fail "macro $macro has no Liberty at $path" }
    lappend liberty_files $path
}

set kit_transition ""
set kit_transition_file ""
foreach path $liberty_files {
    foreach value [liberty_transitions $path] {
        if {$kit_transition eq "" || $value < $kit_transition} {
            set kit_transition $value
            set kit_transition_file [file tail $path]
        }
    }
}

# MACRO MODELS
# A macro whose Liberty has only a typical operating condition gets the wider derate.
foreach macro $macros {
    set handle [open $platform/lib/NLDM/$macro.lib]
    set text [read $handle]
    close $handle
    set conditions [regexp -all -inline {operating_conditions\s*\(\s*"?([^)"]+)"?\s*\)} $text]
    if {![llength $conditions]} { fail "$macro Liberty names no operating condition" }
    foreach {-> condition} $conditions {
        if {![string match -nocase tt* $condition]} {
            fail "$macro has operating condition $condition, so it is not typical-only"
        }
    }
}

# KIT DERATES
# The platform's own scripts set no derate today, and any found must not be wider than ours.
set kit_derate {early 1.0 late 1.0}
foreach path [glob -nocomplain $platform/*.tcl $platform/*.sdc $platform/openRoad/*.tcl] {
    set handle [open $path]
    set text [read $handle]
    close $handle
    foreach {-> words} [regexp -all -inline -line {^\s*set_timing_derate\s+(.*)$} $text] {
        set value [lindex $words end]
        if {![string is double -strict $value]} { fail "cannot read the derate in [file tail $path]: set_timing_derate $words" }
        set both [expr {"-early" ni $words && "-late" ni $words}]
        if {($both || "-early" in $words) && $value < [dict get $kit_derate early]} { dict set kit_derate early $value }
        if {($both || "-late" in $words) && $value > [dict get $kit_derate late]} { dict set kit_derate late $value }
    }
}

# AUTOMOTIVE SET
# Aging slows cells only, so it widens the late sides of cells and macros and no early side.
# A macro with a typical-only Liberty carries twice the cell OCV.
set ocv 0.05
set macro_ocv 0.10
set aging 0.04
set derate_set [dict create \
    -cell_derate  [list [expr {1 - $ocv}] [expr {(1 + $ocv) * (1 + $aging)}]] \
    -net_derate   [list [expr {1 - $ocv}] [expr {1 + $ocv}]] \
    -macro_derate [list [expr {1 - $macro_ocv}] [expr {(1 + $macro_ocv) * (1 + $aging)}]]]

# ONLY TIGHTEN
foreach name {-data_transition -clock_transition} {
    if {![string is double -strict $option($name)] || $option($name) <= 0} { fail "$name must be a positive number of ps" }
    if {$option($name) > $kit_transition} {
        fail "$name $option($name) ps is looser than the kit's own limit of $kit_transition ps ($kit_transition_file)"
    }
}
if {$option(-clock_transition) > $option(-data_transition)} {
    fail "clock transition $option(-clock_transition) ps is looser than the data limit $option(-data_transition) ps"
}

foreach name {-cell_derate -net_derate -macro_derate} {
    lassign $option($name) early late
    if {![string is double -strict $early] || ![string is double -strict $late]} { fail "$name needs {EARLY LATE}" }
    lassign [dict get $derate_set $name] set_early set_late
    set stated [format {%g %g} $set_early $set_late]
    if {$early < $set_early - 1e-9 || $late > $set_late + 1e-9} {
        fail "$name {$early $late} is wider than the OCV-plus-aging set {$stated}"
    }
    if {$early > $set_early + 1e-9 || $late < $set_late - 1e-9} {
        fail "$name {$early $late} is narrower than the OCV-plus-aging set {$stated}"
    }
    if {$late < [dict get $kit_derate late] || $early > [dict get $kit_derate early]} {
        fail "$name {$early $late} is looser than the kit's derate {[dict get $kit_derate early] [dict get $kit_derate late]}"
    }
}
lassign $option(-cell_derate) cell_early cell_late
lassign $option(-macro_derate) macro_early macro_late
if {$macro_late < $cell_late || $macro_early > $cell_early} {
    fail "macro derate {$macro_early $macro_late} is looser than the cell derate {$cell_early $cell_late}"
}

set floor [lsearch $routing_layers $kit(MIN_ROUTING_LAYER)]
set clock_floor [lsearch $routing_layers $kit(MIN_CLK_ROUTING_LAYER)]
set ceiling [lsearch $routing_layers $kit(MAX_ROUTING_LAYER)]
if {[llength $option(-trunk_layers)] != 2} { fail "-trunk_layers needs {LOW HIGH}" }
lassign $option(-trunk_layers) trunk_low trunk_high
foreach layer $option(-trunk_layers) {
    if {$layer ni $routing_layers} { fail "trunk layer $layer is not a routing layer of the technology LEF" }
}
set low [lsearch $routing_layers $trunk_low]
set high [lsearch $routing_layers $trunk_high]
if {$high != $low + 1} { fail "trunk layers $trunk_low and $trunk_high must be adjacent, low first" }
if {$layer_direction($trunk_low) eq $layer_direction($trunk_high)} { fail "trunk layers $trunk_low and $trunk_high run the same way" }
if {$low <= $clock_floor || $high > $ceiling} {
    fail "trunk $trunk_low-$trunk_high is not inside the flow's clock range above its leaf floor ($kit(MIN_CLK_ROUTING_LAYER)-$kit(MAX_ROUTING_LAYER))"
}
set leaf_low [lindex $routing_layers $floor]
set leaf_high [lindex $routing_layers [expr {$low - 1}]]

# WRITE
file mkdir [file dirname $option(-output)]
set handle [open $option(-output).tmp w]
puts $handle "# Written by flow/automotive.tcl for $option(-level)."
puts $handle "# Kit: [file tail [lindex $tech_lef 0]], slew limit $kit_transition ps ($kit_transition_file), clock layers $kit(MIN_CLK_ROUTING_LAYER)-$kit(MAX_ROUTING_LAYER), derate [dict get $kit_derate early]/[dict get $kit_derate late]."
puts $handle ""
puts $handle "# DERATES"
puts $handle "set_timing_derate -early -cell_delay $cell_early"
puts $handle "set_timing_derate -late -cell_delay $cell_late"
lassign $option(-net_derate) net_early net_late
puts $handle "set_timing_derate -early -net_delay $net_early"
puts $handle "set_timing_derate -late -net_delay $net_late"
foreach macro $macros {
    puts $handle "set_timing_derate -early -cell_delay $macro_early \[get_lib_cells */$macro\]"
    puts $handle "set_timing_derate -late -cell_delay $macro_late \[get_lib_cells */$macro\]"
}
puts $handle ""
puts $handle "# TRANSITION LIMITS"
puts $handle "set_max_transition $option(-data_transition) \[current_design\]"
puts $handle "set_max_transition $option(-clock_transition) -clock_path \[all_clocks\]"
puts $handle ""
puts $handle "# CLOCK LAYERS"
puts $handle "set ::ktex_clock_trunk_layers {$trunk_low $trunk_high}"
puts $handle "set ::ktex_clock_leaf_layers {$leaf_low $leaf_high}"
close $handle
file rename -force $option(-output).tmp $option(-output)

puts "automotive: $option(-level): derate cells $cell_early/$cell_late, nets $net_early/$net_late, macros $macro_early/$macro_late; slew $option(-data_transition)/$option(-clock_transition) ps (kit $kit_transition); clock trunk $trunk_low-$trunk_high, leaf $leaf_low-$leaf_high"
