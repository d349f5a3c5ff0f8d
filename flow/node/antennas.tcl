# Node antenna check on the routed database, beside the final stage
source $::env(NODE_FLOW)/read_views.tcl
stage_start 5_3_antennas
read_db $::env(BUILD_DIR)/5_5_fix.odb
set violations [check_antennas -report_file [report_dir]/5_3_antennas.rpt]
puts "5_3_antennas: $violations nets over the antenna ratio"
