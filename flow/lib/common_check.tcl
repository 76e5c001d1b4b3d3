# Placed block checks
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/lib/common.tcl
source $::env(PROJECT_DIR)/flow/lib/clock_report.tcl

# Load the placed block with the committed constraints
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Check constraints, macros, supplies and threshold flavours
check_constrained 3_place
check_macros
check_supplies
check_vt_share $::env(SLVT_MAX_PCT)

# Keep the worst endpoints for the stage margin table
write_endpoint_slack 3_place [lindex $::env(CORNERS) 0] 500
puts "common: placed block passes"
