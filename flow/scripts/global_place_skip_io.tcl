# Port registers and scan chains

# Fix the port registers and the spine's hop registers first, so that the
# chains are stitched by the places that the registers keep.
source $::env(FLOW_SCRIPTS)/port_registers.tcl
source $::env(FLOW_SCRIPTS)/spine_registers.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
