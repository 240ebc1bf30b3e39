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

# MESH
# Bumps of each rail stand on a grid of bump_pitch in x and bump_row_pitch in y, VSS offset from VDD
# by half of each, and the array is centred on the die. An even number of rows gives both rails
# the same number of bumps and puts a row of one rail near each of the die's long edges.
# M8 and M9 straps of both rails alternate over the whole die at about 30% of each layer for each
# rail. With straps only under the bump columns (three on M9) and at a fifth of the bump pitch on
# M8, the current crossed up to 25 um of thin M8 and the drop on VSS reached 2.76% in run R4.
# The pitches divide the bump pitches by odd numbers, so that a strap of its own rail runs
# through the centre of every bump. Offsets count from the core's edge to a strap's centre.
set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set columns [expr {int(([$die dx] / 1000.0 - $bump_size) / ($bump_pitch / 2.0)) + 1}]
set rows [expr {int(([$die dy] / 1000.0 - $bump_size) / ($bump_row_pitch / 2.0)) + 1}]
set rows [expr {$rows - $rows % 2}]
set bump_x [expr {([$die dx] / 1000.0 - ($columns - 1) * $bump_pitch / 2.0) / 2.0}]
set bump_y [expr {([$die dy] / 1000.0 - ($rows - 1) * $bump_row_pitch / 2.0) / 2.0}]

set strap_pitch [expr {$bump_pitch / $mesh_divisions(M9)}]
set strap_offset [expr {fmod($bump_x - [$core xMin] / 1000.0, $strap_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width(M9) -spacing [expr {$strap_pitch / 2.0 - $mesh_width(M9)}] \
    -pitch $strap_pitch -offset $strap_offset -starts_with POWER

set strap_pitch [expr {$bump_row_pitch / $mesh_divisions(M8)}]
set strap_offset [expr {fmod($bump_y - [$core yMin] / 1000.0, $strap_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width(M8) -spacing [expr {$strap_pitch / 2.0 - $mesh_width(M8)}] \
    -pitch $strap_pitch -offset $strap_offset -starts_with POWER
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
