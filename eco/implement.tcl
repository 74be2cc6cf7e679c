# Failed-peer mask ECO on the routed base database, through global route
source flow/setup.tcl
set ::clock_tree_built 1
set eco_build $::env(AGR_ECO_BUILD)
set reports $eco_build/reports
file mkdir $reports
set base_stage [expr {[info exists ::env(AGR_ECO_BASE)] ? $::env(AGR_ECO_BASE) : "7_eco"}]
set eco_synth [expr {[info exists ::env(AGR_ECO_SYNTH)] ? $::env(AGR_ECO_SYNTH) : "build/eco/agr/1_synth.v"}]
set keep_pattern [expr {[info exists ::env(AGR_ECO_KEEP)] ? $::env(AGR_ECO_KEEP) : ""}]

load_stage $build/$base_stage.odb
read_constraints
dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_spef -corner slow $build/$base_stage.spef
read_spef -corner fast $build/$base_stage.spef
remove_fillers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source eco/netlist.tcl
source eco/edit.tcl

# Cells and places before the edit
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_nets {}
foreach net [$block getNets] {
  dict set before_nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
set before_area [cell_area]

# Global routes of every net, which the repair and the estimates need,
# then the ECO as an incremental change on them
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion_base.rpt
global_route -start_incremental

# Changed cones
read_synth $eco_synth
find_rooms
compare_endpoints
puts "eco: [llength $changed_endpoints] endpoints changed, [llength $kept_endpoints] kept as built, [llength $new_cells] cells new"

# Logic edit
create_new_registers
patch_changed_endpoints
sweep_dead
verify_endpoints
build_broadcasts
connect_clocks_and_scan_enable

# Placement in the rooms
report_homes
write_db $eco_build/5_eco_edit.odb
place_new_cells
stitch_scan $build/scan_chains.txt $eco_build/scan_chains.txt

# Nets to reroute
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set old [expr {[dict exists $before_insts [$inst getName]] ? [dict get $before_insts [$inst getName]] : ""}]
    if {$old eq "" || [lindex $old 1] ne [$inst getLocation]} {
      set moved 1
      break
    }
  }
  if {!$moved && [dict exists $before_nets $name] && [dict get $before_nets $name] eq $pins} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: $touched nets rerouted"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# Constraints of the ECO, now that its cells exist
# New and rerouted nets take the global route's estimate, every other net
# keeps the base extraction, so that repair sees the base as signed off.
read_sdc eco/agr_eco_func.sdc
estimate_parasitics -global_routing
read_spef -corner slow $build/$base_stage.spef
read_spef -corner fast $build/$base_stage.spef
report_eco eco_edit

# Hold and slew repair
global_route -start_incremental
set slew_margin_eco 20
set hold_margin_eco 15.0
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin_eco
set_case_analysis 0 [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin_eco
lock_old_cells
detailed_placement
unlock_old_cells
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
read_spef -corner slow $build/$base_stage.spef
read_spef -corner fast $build/$base_stage.spef
report_eco eco_groute

write_db $eco_build/5_eco_groute.odb
write_guides $eco_build/5_eco_groute.guide
write_verilog $eco_build/5_eco_groute.v
