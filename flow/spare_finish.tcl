# Spare cells: the fill made again, then handed to the flow's final stage

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design s2_route.odb spare.sdc

if {![env_var_exists_and_non_empty FILL_CELLS]} {
    utl::error FLW 971 "FILL_CELLS is not set"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
    utl::error FLW 972 "nets are left unrouted"
}
orfs_write_db [file join $::env(RESULTS_DIR) 5_route.odb]
orfs_write_sdc [file join $::env(RESULTS_DIR) 5_route.sdc]
