# Placement timing and picture

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Time the functional mode against the committed constraints
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CGH_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set out $::env(REPORTS_DIR)/cgh_place_timing.txt

# Report the worst slack over the corners and the worst paths at the slow one
sta::redirect_file_begin $out
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
puts "report_place: timing in $out"

# Save a picture of the placed layout
set ::env(PICTURE) $::env(REPORTS_DIR)/cgh_place.png
source $::env(FLOW_SCRIPTS)/picture.tcl
