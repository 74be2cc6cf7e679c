# Detailed route on the guides of the global route stage
source flow/setup.tcl
set ::clock_tree_built 1
read_db $build/5_1_global_route.odb
read_guides $build/5_1_global_route.guide
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_thread_count $::env(AGR_THREADS)

detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $build/5_route.odb
write_def $build/5_route.def
