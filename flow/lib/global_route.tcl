source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage 5_cts $corners

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_global_routing_layer_adjustment $upper_layers $upper_layer_adjustment
lassign [route_globally $layout_dir/reports/congestion_route_first.rpt] overflow edges
estimate_parasitics -global_routing
stage_figures 6_route_first [list "overflow $overflow tracks on $edges gcell edges"]

# TIMING REPAIR ON ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_hold $hold_margin
set_dont_use $hold_cells
restore_port_buffers $port_buffer_cell
detailed_placement
global_route -end_incremental

# FINAL GLOBAL ROUTE
# The repaired design is routed afresh, so that the congestion report is that of what goes on to detailed
# routing.
global_connect
lassign [route_globally $layout_dir/reports/congestion_route.rpt] overflow edges
estimate_parasitics -global_routing

# ANTENNAS
# The technology states no antenna rules and the library has no diode, so a violation could only be bridged.
set antennas [check_antennas -report_file $layout_dir/reports/antenna_route.rpt]
if {$antennas > 0} { repair_antennas -jumper_only }

# CHECKS
check_placement -verbose -report_file_name $layout_dir/reports/route_placement.rpt
check_constraints
stage_figures 6_route [list "overflow $overflow tracks on $edges gcell edges" "antenna violations $antennas"]
report_checks -path_delay max -scenes SS -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $layout_dir/reports/route_setup_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $layout_dir/reports/route_hold_paths.rpt

save_stage 6_route
