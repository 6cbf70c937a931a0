# Port registers and scan chains

# Fix the port registers first, so that the chains are stitched by the
# places that the registers keep.
source $::env(FLOW_SCRIPTS)/port_registers.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
