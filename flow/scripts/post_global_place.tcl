# Port cells and placement gate

source $::env(FLOW_SCRIPTS)/port_cells.tcl
source $::env(FLOW_SCRIPTS)/gate.tcl
