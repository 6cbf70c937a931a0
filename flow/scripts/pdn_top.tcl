# Top power grid

# Connect the supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Rails and M5, M6 straps in the spine, channels and margins
define_pdn_grid -name {core} -voltage_domains {CORE}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.16} -offset {1.5}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {4.32} -offset {1.504}

# M7 over the whole die, on a pitch that divides the slot pitch
set m7_width $::env(PDN_M7_WIDTH)
# pdngen starts with VSS unless told, and its offset is to a strap's centre.
add_pdn_stripe -grid {core} -layer {M7} -width $m7_width -spacing [expr {$::env(PDN_M7_PITCH) / 2 - $m7_width}] \
  -pitch $::env(PDN_M7_PITCH) -offset $::env(PDN_M7_OFFSET) -starts_with POWER -extend_to_boundary

# M8 across and M9 under each bump column, VDD in the westmost column
set bump_pitch $::env(PDN_BUMP_PITCH)
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set columns $::env(PDN_BUMP_COLUMNS)
set first_column [expr {$die_width / 2.0 - ($columns - 1) * $bump_pitch / 2.0}]
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing [expr {$bump_pitch / 2 - 1.6}] \
  -pitch $bump_pitch -offset {5.0} -extend_to_boundary
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing [expr {$bump_pitch - 1.6}] \
  -pitch [expr {2 * $bump_pitch}] -offset [expr {$first_column - $core_x}] -starts_with POWER -extend_to_boundary

# Via stacks
# The deck wants wider V6 and V8 spacing than pdngen's default arrays.
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch 0.114

# Land the M7 straps on the partitions' M6 pins
define_pdn_grid -name {partition} -voltage_domains {CORE} -macro -cells {cgh_partition} \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_connect -grid {partition} -layers {M6 M7} -cut_pitch {0.34 0.08}
