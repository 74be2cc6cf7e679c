# Global route and repair on its parasitics, signals on M2 to M7
source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build/4_cts.odb
read_constraints
dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -congestion_iterations 30 -congestion_report_file $reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_global_route

# Repair, rerouting only what it touched
# test_mode is freed for the electrical repair alone, as at placement.
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin_route
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin_route
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage 5_2_global_route_repair
report_check_types -max_slew -max_capacitance -violators > $reports/5_2_electrical.txt

# Antennas; the kit has no rules, so this records the check
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $reports/5_antenna.txt

write_db $build/5_1_global_route.odb
write_guides $build/5_1_global_route.guide
