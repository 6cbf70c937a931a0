# Routed layout picture

read_db $::env(RESULTS_DIR)/6_final.odb
set ::env(PICTURE) $::env(REPORTS_DIR)/cgh_final.png
source $::env(FLOW_SCRIPTS)/picture.tcl
