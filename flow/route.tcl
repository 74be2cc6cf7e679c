# Global and detailed routing, signals on M2 to M7
source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build/4_cts.odb
read_constraints
dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Global route
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -congestion_iterations 30 -congestion_report_file $reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_global_route

# Repair on global-route parasitics, rerouting only what it touched
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair.rpt

# Antennas; the kit has no rules, so this records the check
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $reports/5_antenna.txt

# Detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $build/5_route.odb
write_def $build/5_route.def
