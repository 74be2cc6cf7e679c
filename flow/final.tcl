# Fill, extraction, final timing and the hand-off views
source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_route.odb
read_constraints 0

# Filler
set fillers {}
foreach flavour $vt_flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Extracted timing at both corners
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
report_stage 6_final
report_budget_paths $reports/6_final_paths.txt
report_clock_skew > $reports/6_final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
