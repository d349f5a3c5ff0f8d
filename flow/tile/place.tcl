# che_tile placement repair and legalization

source flow/common/platform.tcl
source flow/common/checks.tcl
stage_start 3_place
set build $::env(BUILD_DIR)

# Load the global placement
read_db $build/3_global_place.odb
read_corners ss
source flow/common/rc.tcl
setup_routing $::env(TOP_LAYER)
read_constraints $::env(SDC_FILES)
set_platform_dont_use
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design
connect_supplies

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check supplies, macros and constraints
check_supplies
check_macros
check_constrained

# Report timing at SS with ideal clocks
estimate_parasitics -placement
report_stage
report_utilization

write_checkpoint 3_place.odb
