set corner $::env(KTEX_CORNER)
set mode $::env(KTEX_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
set view $::env(KTEX_PIXEL_VIEW)

# TOP WITH PARTITION VIEWS
foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib*] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $view
read_verilog $::env(KTEX_TOP_NETLIST)
link_design ktex_top
read_spef $::env(KTEX_TOP_SPEF)
set ::clock_tree_built 1
read_sdc constraints/ktex_top.$mode.sdc

# REFERENCE REGISTER
set pins [lsort -unique [lmap key [array names ::clock_arrival::chosen] {get_full_name $::clock_arrival::chosen($key)}]]
if {[llength $pins] != 1} {
    puts "port_reference: FAIL, [llength $pins] reference registers"
    exit 1
}
puts "port_reference: [lindex $pins 0]"
