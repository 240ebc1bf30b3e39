# SLVT SWAP
# Drivers of nets over the transition limit move from LVT to the SLVT twin, which has the same
# footprint and pins, so no wire changes. Swapped cells still count against the SLVT share.
# Sourced by flow/eco.tcl and flow/eco_swap.tcl, with the level's timing loaded; the report
# goes to the folder named by the caller's variable reports.
# Each pin over the limit in force names its net's driver. Clock tree cells stay as they are, so
# that no latency moves.
proc slew_drivers {} {
    global reports
    report_check_types -max_slew -violators > $reports/8_eco_slew.rpt
    set handle [open $reports/8_eco_slew.rpt]
    set drivers {}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} [read $handle]] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} continue
        set net [get_nets -of_objects $pin]
        if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            lappend drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        }
    }
    close $handle
    return [lsort -unique $drivers]
}

proc swap_to_slvt {} {
    set swapped 0
    for {set pass 0} {$pass < 3} {incr pass} {
        set before $swapped
        foreach inst [slew_drivers] {
            set name [[$inst getMaster] getName]
            if {![string match *_ASAP7_75t_L $name]} continue
            set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            incr swapped
        }
        if {$swapped == $before} break
    }
    return $swapped
}
