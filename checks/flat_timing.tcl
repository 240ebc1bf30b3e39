set check flat_timing
source checks/flat_design.tcl
set analysis [expr {[info exists ::env(KTEX_ANALYSIS)] ? $::env(KTEX_ANALYSIS) : ""}]
if {$analysis ni {setup hold}} {
    puts "$check: $corner $mode: FAIL, analysis '$analysis' is neither setup nor hold"
    exit 1
}
set side [expr {$analysis eq "hold" ? "min" : "max"}]
set report_file [expr {[info exists ::env(KTEX_REPORT)] ? $::env(KTEX_REPORT) : "build/checks/flat_timing_${corner}_${mode}_${analysis}.rpt"}]

# ANNOTATION
# Extraction gives every loaded net parasitics, so a driver without them means a SPEF that doesn't fit
# its netlist. A net that crosses a partition's edge keeps only the top's parasitics, read last, so the
# stub between a partition pin and its port buffer is the one part allowed to go without.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> total partial]} {
    puts "$check: $corner $mode: FAIL, unread annotation report"
    exit 1
}
proc partition_of {name} {
    return [expr {[regexp {^(u_pixel\d+)/} $name -> prefix] ? $prefix : ""}]
}
set unannotated 0
set section none
foreach line [split $annotation "\n"] {
    if {[string match "Found * partially*" $line]} { set section partial; continue }
    if {[string match "Found *" $line]} { set section whole; continue }
    if {![regexp {^( +)(\S+)$} $line -> indent name]} continue
    if {$section eq "whole"} {
        set net [expr {[llength [get_ports -quiet $name]] ? [get_nets -quiet $name] : [get_nets -quiet -of_objects [get_pins $name]]}]
        if {$net eq "" || $net eq "NULL"} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr unannotated }
    } elseif {[string length $indent] == 1} {
        set driver $name
    } elseif {[partition_of $name] eq [partition_of $driver]} {
        incr unannotated
    }
}

# SLACK
set wns [worst_slack -$side]
set tns [total_negative_slack -$side]
set violators [sta::endpoint_violation_count $side]
set report [open $report_file w]
puts $report "Flat $analysis timing of ktex_top with its partition netlists, corner $corner, mode $mode"
puts $report $annotation
close $report
report_checks -path_delay $side -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report_file

set summary [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, %d violating endpoints, %d pins without parasitics" $corner $mode $analysis $wns $tns $violators $unannotated]
puts "$check: $summary; report $report_file"
if {$wns < 0 || $unannotated > 0} {
    puts "$check: $corner $mode $analysis: FAIL"
    exit 1
}
puts "$check: $corner $mode $analysis: PASS"
