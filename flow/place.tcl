# Timing repair and detailed placement
source flow/setup.tcl
load_stage $build/3_1_global.odb
read_constraints
dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

estimate_parasitics -placement

# test_mode is constant in every mode, so its net would get no buffers. It
# is freed for the electrical repair alone, since freed it also opens
# reset-bypass paths that exist in no mode.
unset_case_analysis [get_ports test_mode]
# Every port but the clocks gets a buffer of its own at the pin, so that no
# port meets logic directly and its wire is driven from the edge.
buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin_place
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin_place -skip_last_gasp

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage 3_place

report_budget_paths $reports/3_place_paths.txt

write_db $build/3_place.odb
write_def $build/3_place.def
