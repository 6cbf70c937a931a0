# Partition power grid

# Connect the supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Rails, vertical M5 and horizontal M6 straps
# The M6 straps are the partition's supply pins, where the top's M7 straps
# land. The south margin of the core is the pin band and carries no strap.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} \
  -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# Reach the SRAMs' M4 pins from fine M5 straps
# Each macro's current enters the grid through the vias on its own M4 pin
# strips. On the core's 2.16 um M5 pitch the small two-port register files
# dropped 11 mV through the three vias of each strip, so the macros get M5
# straps at a third of that pitch, joined to the core's M6.
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells $::env(SRAM_NAMES) \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {sram} -layer {M5} -width {0.12} -spacing {0.072} -pitch {0.72} -offset {0.3}
add_pdn_connect -grid {sram} -layers {M4 M5}
add_pdn_connect -grid {sram} -layers {M5 M6}
