set corner $::env(KTEX_CORNER)
set mode $::env(KTEX_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
set top_netlist $::env(KTEX_TOP_NETLIST)
set pixel_netlist $::env(KTEX_PIXEL_NETLIST)
set top_spef $::env(KTEX_TOP_SPEF)
set pixel_spef $::env(KTEX_PIXEL_SPEF)
set partitions {u_pixel0 u_pixel1 u_pixel2 u_pixel3}

foreach input [list $top_netlist $pixel_netlist $top_spef $pixel_spef $::env(KTEX_PIXEL_VIEW)] {
    if {![file exists $input]} {
        puts "$check: $corner $mode: FAIL, missing input $input"
        exit 1
    }
}

# LIBERTY
# Only cells and macros: the partition is linked from its netlist, not from its timing view.
foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib*] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# FLAT NETLIST
read_verilog $pixel_netlist
read_verilog $top_netlist
link_design ktex_top
set linked 0
foreach name $partitions {
    set inst [get_cells -quiet $name]
    if {[llength $inst] == 1 && [get_property $inst ref_name] eq "ktex_pixel" && ![$inst is_leaf]} { incr linked }
}
if {$linked != 4} {
    puts "$check: $corner $mode: FAIL, $linked of 4 partitions linked to the partition netlist"
    exit 1
}

# PARASITICS
# Each partition instance takes the partition's own extraction under its path.
foreach name $partitions {
    read_spef -path $name $pixel_spef
}
read_spef $top_spef

# PORT REFERENCE
# The top's port budgets count from the register nearest the mean clock arrival of the top's own
# registers, where each partition is a block. Flat, the partitions' registers moved that mean 43 ps
# later in run R4, so the register is taken from the top linked with the partition's timing view.
if {[catch {exec sta -no_init -no_splash -exit checks/port_reference.tcl 2>@1} output]
    || ![regexp -line {^port_reference: (\S+)$} $output -> ::ktex_port_reference]} {
    puts "$check: $corner $mode: FAIL, no port reference register: [lindex [split $output \n] end]"
    exit 1
}
puts "$check: $corner $mode: ports count from $::ktex_port_reference"

# CONSTRAINTS
# The top's SDC derates only the top's macros, so the partition's set-up adds its macros' derate.
set ::clock_tree_built 1
read_sdc constraints/ktex_top.$mode.sdc
source build/automotive/ktex_pixel.tcl
set_propagated_clock [all_clocks]
