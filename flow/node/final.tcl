# Node fill, final database and parasitics
source $::env(NODE_FLOW)/read_views.tcl
source flow/common/route.tcl
source flow/common/names.tcl
source flow/common/extraction.tcl
stage_start 6_final
set build $::env(BUILD_DIR)

read_db $build/5_5_fix.odb
rename_clashing_nets
finish_layout

# Extract the top's wires and report setup at SS
source flow/common/rc.tcl
set ::clock_tree_built 1
read_constraints $::env(NODE_SDC)
set_propagated_clock [all_clocks]
set_cut_resistances
write_corner_spef ss $build/6_final.spef
read_spef $build/6_final.spef

report_stage
