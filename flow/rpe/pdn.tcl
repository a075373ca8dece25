# rpe power grid

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}] \
    -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing [expr {$m6_strap_pitch / 2 - $m6_strap_width}] \
    -pitch $m6_strap_pitch -offset 0.5
# A staging bank's M6 straps span only its 5.5 um body, so M7 of each rail
# must repeat within that width to reach every bank.
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] \
    -pitch $m7_strap_pitch -offset 1.0

# M8 and M9 carry nothing else, so each is a full interleaved VDD and VSS mesh
# at half metal. The width stays under 1.805 um, where the two-cut via rule starts.
set mesh_pitch [expr {2 * ($supply_mesh_width + $supply_mesh_spacing)}]
add_pdn_stripe -grid core -layer M8 -width $supply_mesh_width -spacing $supply_mesh_spacing \
    -pitch $mesh_pitch -offset $supply_mesh_offset
add_pdn_stripe -grid core -layer M9 -width $supply_mesh_width -spacing $supply_mesh_spacing \
    -pitch $mesh_pitch -offset $supply_mesh_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default M6 to M7 cuts stand closer than the V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
# and its default M8 to M9 arrays break the wire rules in the GDS
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# The macro grids reach 1 um into the 2 um placement halo. With the full halo
# the core's M5 straps stopped half a micron above the first row beside a
# macro, whose rails then fed a clock buffer over 20 um of M1 and M2 (20.7 mV).
set grid_halo [expr {$macro_halo - 1.0}]

# Staging banks draw most of the current, so M5 and M6 are twice as dense over
# them. M6 there stays under 30% of the tracks for the two read buses.
define_pdn_grid -name staging -macro -cells $staging_macro -halo [lrepeat 4 $grid_halo] -voltage_domains CORE
add_pdn_stripe -grid staging -layer M5 -width $m5_strap_width -spacing [expr {$m5_column_strap_pitch / 2 - $m5_strap_width}] \
    -pitch $m5_column_strap_pitch -offset 0.3
add_pdn_stripe -grid staging -layer M6 -width $m6_strap_width -spacing [expr {$m6_column_strap_pitch / 2 - $m6_strap_width}] \
    -pitch $m6_column_strap_pitch -offset 0.5
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}
add_pdn_connect -grid staging -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# tables
define_pdn_grid -name tables -macro -cells [list $descriptor_macro $launch_macro] -halo [lrepeat 4 $grid_halo] \
    -voltage_domains CORE
add_pdn_stripe -grid tables -layer M5 -width $m5_strap_width -spacing [expr {$m5_column_strap_pitch / 2 - $m5_strap_width}] \
    -pitch $m5_column_strap_pitch -offset 0.3
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}

pdngen

# Every supply shape, macro pins included, must reach the mesh.
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals
