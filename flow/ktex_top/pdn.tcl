source flow/setup.tcl
read_db $build/ktex_top/2_floorplan.odb
read_constraints

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 feed the top's own cells. M7 straps join them to the
# M8 and M9 mesh, which covers the whole die and takes the bumps.
# The via pitches above M6 keep pdngen's cut arrays inside the deck's V6 and V8 spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# BUMP STRAPS
# Bumps of each rail stand on a 50 um grid, VSS offset from VDD by half a pitch in x and y, and
# the array is centred on the die. Each bump column gets three M9 straps under its pad, so that
# the pad's whole width feeds the mesh. Offsets count from the core's edge to a strap's centre.
set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set half_pitch [expr {$bump_pitch / 2.0}]
set columns [expr {int(([$die dx] / 1000.0 - $bump_size) / $half_pitch) + 1}]
set rows [expr {int(([$die dy] / 1000.0 - $bump_size) / $half_pitch) + 1}]
set bump_x [expr {([$die dx] / 1000.0 - ($columns - 1) * $half_pitch) / 2.0}]
set bump_y [expr {([$die dy] / 1000.0 - ($rows - 1) * $half_pitch) / 2.0}]
foreach shift $bump_strap_offsets {
    set offset [expr {$bump_x + $shift - [$core xMin] / 1000.0}]
    add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -spacing [expr {$half_pitch - $bump_strap_width}] \
        -pitch $bump_pitch -offset $offset -starts_with POWER
}

# M8 straps run under every bump row of their rail. At a fifth of the bump pitch for each rail,
# with VSS half that step above VDD, a VSS row half a bump pitch above a VDD row also lands on a
# strap. Fed between rows only, the sign-off drop doubled on VSS in run R2.
set mesh_pitch [expr {$bump_pitch / 5.0}]
set mesh_offset [expr {fmod($bump_y - [$core yMin] / 1000.0, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}] \
    -pitch $mesh_pitch -offset $mesh_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition's M6 supply pins are reached by dense M7 straps over the whole partition, since the
# top routes no signal across it. The core grid's M7 straps alone left 13 mV between the mesh and
# the pins in run R2. The deck allows M7 at most 0.64 um wide.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells ktex_pixel -halo {1 1 1 1}
add_pdn_stripe -grid partition -layer M7 -width 0.6 -spacing 0.3 -pitch 1.8 -offset 0.5
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

# PALETTE STORE
define_pdn_grid -name store -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_connect -grid store -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/ktex_top/3_pdn.odb
