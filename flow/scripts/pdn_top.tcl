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

# M8 and M9 meshes of both rails
# The bumps feed about 780 mW, almost all of it drawn by the partitions, and
# M8 and M9 have the sheet resistance of M7. Single 1.6 um straps every 50 um
# dropped 11% on VDD and 19% on VSS at the partitions, so both layers carry
# straps of the widest width that the deck allows, 1 um apart (the deck's
# spacing of wide straps). The bumps feed the M9 straps of their rail under
# each pad.
# M8 carries the current across from the bump columns, which stand 100 um
# apart for each rail, and VSS has three of every five M8 straps. The
# partitions' two-port register files draw up to 1.45 mA a crossing on VSS
# and 1.01 mA on VDD, 36 um from the nearest VSS column and 14 um from a VDD
# column, and with alternate straps VSS dropped 1.88% there and VDD 1.31%
# (tests/ir_top). The offset puts a VSS strap between two VDD straps over
# the register files' rows in both rows of slots.
add_pdn_stripe -grid {core} -layer {M8} -width {2.0} -spacing {1.0} -pitch {15.0} -offset {8.0} \
  -nets {VSS VDD VSS VDD VSS} -extend_to_boundary
add_pdn_stripe -grid {core} -layer {M9} -width {2.0} -spacing {1.0} -pitch {6.0} -offset {2.0} \
  -starts_with POWER -extend_to_boundary

# Via stacks
# The deck wants wider V6 and V8 spacing than pdngen's default arrays. V6
# cuts stand 48 nm apart both ways (the deck asks 45 nm), so each partition
# crossing has 21 cuts where it had 6, since the crossings over the
# partitions' register files carry up to 1.25 mA each.
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.3 0.3}

# Land the M7 straps on the partitions' M6 pins
define_pdn_grid -name {partition} -voltage_domains {CORE} -macro -cells {cgh_partition} \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_connect -grid {partition} -layers {M6 M7} -cut_pitch {0.08 0.08}
