set check clock_targets
source checks/flat_design.tcl
set skew_limit 30.0
set insertion_limit 350.0
set_cmd_units -time ps

# DESIGNED OFFSETS
# {pin pattern, lead in ps, tolerance in ps}, at SS. A sink named here is left out of its level's
# skew, and its lead counts from the mean arrival of the level's balanced sinks.
# The store's clock pins lead on purpose, so that the macros' 50 ps input hold needs no hold buffers.
set offsets {
    {u_store.u_store*.u_macro/clk 60.0 6.0}
}
foreach offset $offsets {
    lassign $offset pattern lead tolerance
    if {[llength $offset] != 3 || ![string is double -strict $lead] || ![string is double -strict $tolerance]
        || $tolerance < 0} {
        puts "$check: $corner $mode: FAIL, designed offset {$offset} is not {pattern lead tolerance}"
        exit 1
    }
}

# SINKS
# Register and macro clock pins, by level: the top's own, and each partition instance's.
# Latency is the late arrival of the rising clock edge from the clk port, derates included,
# so a partition's registers carry the top's tree and the partition's own.
# A partition balances its SRAMs with its registers. At the top only registers are balanced,
# and any other sink must be a designed offset.
set balanced {}
set offset_sinks {}
set unclassified {}
set deepest {0 ""}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set level [expr {[regexp {^(u_pixel\d+)/} $name -> prefix] ? $prefix : "ktex_top"}]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e9 || $arrival < -1e9} {
        puts "$check: $corner $mode: FAIL, no clock arrival at $name"
        exit 1
    }
    if {$arrival > [lindex $deepest 0]} { set deepest [list $arrival $name] }

    set named ""
    foreach offset $offsets {
        if {[string match [lindex $offset 0] $name]} { set named [lindex $offset 0]; break }
    }
    if {$named ne ""} {
        dict lappend offset_sinks $named [list $arrival $name $level]
        continue
    }
    set cell [get_property [get_cells -of_objects $pin] liberty_cell]
    if {$level eq "ktex_top" && [get_property $cell is_memory]} {
        lappend unclassified "$name ([get_property $cell name])"
        continue
    }
    dict lappend balanced $level [list $arrival $name]
}
if {[llength [dict keys $balanced]] != 5} {
    puts "$check: $corner $mode: FAIL, balanced sinks found in [dict keys $balanced], expected the top and 4 partitions"
    exit 1
}

set failures 0
foreach sink $unclassified {
    puts "$check: ktex_top: FAIL sink $sink is neither a balanced register nor a designed offset"
    incr failures
}

# SKEW
dict for {level sinks} $balanced {
    set sorted [lsort -real -index 0 $sinks]
    lassign [lindex $sorted 0] early early_pin
    lassign [lindex $sorted end] late late_pin
    set skew [expr {$late - $early}]
    set ok [expr {$skew <= $skew_limit}]
    if {!$ok} { incr failures }
    puts [format "$check: %s: %s skew %.1f ps over %d balanced sinks (at most %.0f), %.1f ps at %s to %.1f ps at %s" \
        $level [expr {$ok ? "PASS" : "FAIL"}] $skew [llength $sinks] $skew_limit $early $early_pin $late $late_pin]
    set sum 0.0
    foreach sink $sinks { set sum [expr {$sum + [lindex $sink 0]}] }
    dict set mean $level [expr {$sum / [llength $sinks]}]
}

# LEADS
foreach offset $offsets {
    lassign $offset pattern lead tolerance
    if {![dict exists $offset_sinks $pattern]} {
        puts "$check: FAIL designed offset $pattern matches no clock sink"
        incr failures
        continue
    }
    foreach sink [lsort -index 1 [dict get $offset_sinks $pattern]] {
        lassign $sink arrival name level
        set measured [expr {[dict get $mean $level] - $arrival}]
        set ok [expr {abs($measured - $lead) <= $tolerance}]
        if {!$ok} { incr failures }
        puts [format "$check: %s: %s lead %.1f ps at %s, %.1f ps against a mean of %.1f ps (%g +/- %g)" \
            $level [expr {$ok ? "PASS" : "FAIL"}] $measured $name $arrival [dict get $mean $level] $lead $tolerance]
    }
}

# INSERTION
lassign $deepest insertion insertion_pin
set ok [expr {$insertion <= $insertion_limit}]
if {!$ok} { incr failures }
puts [format "$check: %s insertion delay %.1f ps from clk to %s (at most %.0f)" \
    [expr {$ok ? "PASS" : "FAIL"}] $insertion $insertion_pin $insertion_limit]

if {$failures} {
    puts "$check: $corner $mode: FAIL"
    exit 1
}
puts "$check: $corner $mode: PASS"
