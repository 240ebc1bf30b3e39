source flow/setup.tcl

# The routed level gives the hand-off views; CI takes early views from the placed partition.
set stage [expr {[info exists ::env(KTEX_ABSTRACT_STAGE)] ? $::env(KTEX_ABSTRACT_STAGE) : "8_final"}]
set views [expr {[info exists ::env(KTEX_ABSTRACT_DIR)] ? $::env(KTEX_ABSTRACT_DIR) : "$build/$level"}]
file mkdir $views
read_db $build/$level/$stage.odb

# The views leave out the port drivers, because write_timing_model counts the clock driver into every arc.
set ::ktex_abstract 1
set ::clock_tree_built 1
read_constraints
if {$stage eq "8_final"} {
    read_spef $build/$level/8_final.spef
} else {
    estimate_parasitics -placement
}

set view [dict get {SS slow TT typ FF fast} $corner]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
write_timing_model -library_name ${level}_$view -cell_name $level $views/${level}_$view.lib

# CHECK ARCS
# write_timing_model gives every arc at nominal delay. The level above derates the view's delay
# arcs like any other cell's, but not its setup and hold values, which contain the level's own
# clock tree, so the partition model's hold values came out 13 to 17 ps short at FF and 21 to 26 ps
# at SS. Each input's setup and hold are measured here with the derates, from an input delay of
# zero and without uncertainty, and written over the model's values.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set period [get_property [lindex [all_clocks] 0] period]
set handle [open $views/${level}_$view.lib]
set text [read $handle]
close $handle

proc replace_values {text start values} {
    foreach value $values {
        set first [expr {[string first "values(\"" $text $start] + 8}]
        set last [expr {[string first "\"" $text $first] - 1}]
        set text [string replace $text $first $last [format %.5f $value]]
        set start $first
    }
    return $text
}

set clock [lindex [all_clocks] 0]
set corrected 0
foreach {match name} [regexp -all -inline {pin\("([^"]+)"\) \{\s+direction : input;} $text] {
    set port [get_ports $name]
    foreach {type delay} {hold_rising min setup_rising max} {
        set start [string first "pin(\"$name\")" $text]
        set end [string first "    pin(" $text [expr {$start + 1}]]
        if {$end < 0} { set end [string length $text] }
        set arc [string first "timing_type : $type;" $text $start]
        if {$arc < 0 || $arc > $end} continue
        set_input_delay 0 -clock $clock $port
        set values {}
        foreach edge {-rise_from -fall_from} {
            set path [find_timing_paths $edge $port -path_delay $delay]
            if {$path eq ""} { error "abstract: no $delay path from $name ($edge)" }
            set slack [get_property $path slack]
            lappend values [expr {$delay eq "min" ? -$slack : $period - $slack}]
        }
        set text [replace_values $text $arc $values]
        incr corrected
    }
}
if {$corrected == 0} { error "abstract: no setup or hold arc found in the view" }
set handle [open $views/${level}_$view.lib w]
puts -nonewline $handle $text
close $handle
puts "abstract: $corrected setup and hold arcs measured with derates"
