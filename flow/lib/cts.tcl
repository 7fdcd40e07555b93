source [file join [file dirname [info script]] load.tcl]
open_stage 4_place $corners
estimate_parasitics -placement

# CLOCK TREES
source $::env(BLOCK_DIR)/clock.tcl
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# Port budgets now count from the mean arrival of the tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
foreach corner $corners {
  report_clock_latency -scenes $corner > $layout_dir/reports/cts_latency_$corner.rpt
}
stage_figures 5_cts_tree

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_hold $hold_margin
set_dont_use $hold_cells
restore_port_buffers $port_buffer_cell
detailed_placement
global_connect

# CHECKS
check_placement -verbose -report_file_name $layout_dir/reports/cts_placement.rpt
check_constraints
estimate_parasitics -placement
stage_figures 5_cts
report_checks -path_delay max -scenes SS -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $layout_dir/reports/cts_setup_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $layout_dir/reports/cts_hold_paths.rpt

save_stage 5_cts
