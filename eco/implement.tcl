# Failed-peer mask ECO on the routed base database, through global route
source flow/setup.tcl
set ::clock_tree_built 1
set eco_build $::env(AGR_ECO_BUILD)
set reports $eco_build/reports
file mkdir $reports
set base_stage [expr {[info exists ::env(AGR_ECO_BASE)] ? $::env(AGR_ECO_BASE) : "7_eco"}]
set eco_synth [expr {[info exists ::env(AGR_ECO_SYNTH)] ? $::env(AGR_ECO_SYNTH) : "build/eco/agr/1_synth.v"}]
set keep_pattern [expr {[info exists ::env(AGR_ECO_KEEP)] ? $::env(AGR_ECO_KEEP) : ""}]

# The extraction goes in ahead of the constraints, whose port budgets count
# from the clock arrivals at the time they are read
load_stage $build/$base_stage.odb
read_spef -corner slow $build/$base_stage.spef
read_spef -corner fast $build/$base_stage.spef
read_constraints
dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
remove_fillers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source eco/netlist.tcl
source eco/edit.tcl
source eco/prove.tcl
source eco/mask_paths.tcl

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
prove_edit $eco_build/proof
puts "eco: [llength $proof_copies] endpoints took a structural copy of their cone after the proof"
build_broadcasts
connect_clocks_and_scan_enable

# Placement in the rooms
report_homes
write_db $eco_build/5_eco_edit.odb
place_new_cells
stitch_scan $build/scan_chains.txt $eco_build/scan_chains.txt

# Nets to reroute: new nets, and nets whose pins or cells changed. Every
# other net keeps its wires and is dont_touch through the repair.
proc find_touched_nets {} {
  global block before_insts before_nets
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins}]
    foreach iterm [$net getITerms] {
      if {$changed} break
      set inst [$iterm getInst]
      set old [expr {[dict exists $before_insts [$inst getName]] ? [dict get $before_insts [$inst getName]] : ""}]
      if {$old eq "" || [lindex $old 1] ne [$inst getLocation] || [lindex $old 0] ne [[$inst getMaster] getName]} {
        set changed 1
      }
    }
    if {$changed} {
      lappend touched $net
    }
  }
  return $touched
}

set touched_names {}
foreach net [find_touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched_names [$net getName]
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  $net setDoNotTouch 1
  lappend kept_nets $net
}
puts "eco: [llength $touched_names] nets rerouted, [llength $kept_nets] keep their wires"

# Base extraction of the nets that keep their wires
set handle [open $eco_build/eco_touched_nets.txt w]
puts $handle [join $touched_names \n]
close $handle
exec python3 eco/spef_subset.py $build/$base_stage.spef $eco_build/eco_base_kept.spef $eco_build/eco_touched_nets.txt >@ stdout

# Global routes of every net, for the repair, the estimates and the guides
# of the detailed route. New and rerouted nets take the global route's
# estimate, every other net its base extraction, so that repair sees the
# base as signed off.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion_eco.rpt
read_sdc eco/agr_eco_func.sdc
estimate_parasitics -global_routing
read_spef -corner slow $eco_build/eco_base_kept.spef
read_spef -corner fast $eco_build/eco_base_kept.spef
report_eco eco_edit

# Hold and slew repair
# repair_design once stopped with RSZ-0074 on a net that kept its wires;
# those nets are dont_touch here, so repair works on the edit's nets only.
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
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair.rpt

# Hold misses that repair left (RSZ-0064) get a delay buffer at their pin,
# in up to three rounds. The repair's own estimate of its buffers' nets read
# up to 16 ps more hold slack than the routes that followed, and a second
# repair_timing on those routes found the same endpoints and gave up again.
estimate_parasitics -global_routing
read_spef -corner slow $eco_build/eco_base_kept.spef
read_spef -corner fast $eco_build/eco_base_kept.spef
for {set round 1} {$round <= 3} {incr round} {
  set pins {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
      dict set pins [get_full_name [$path pin]] [$path pin]
    }
  }
  if {[dict size $pins] == 0} break
  puts "eco: hold round $round, [dict size $pins] endpoints below 0 ps, worst [format %.1f [sta::worst_slack -scene fast -min]] ps at FF"
  global_route -start_incremental
  set count 0
  dict for {name pin} $pins {
    if {[catch {insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
                  -buffer_name eco_hold_${round}_$count -net_name eco_hold_net_${round}_$count} message]} {
      puts "eco: no hold buffer at $name: $message"
    }
    incr count
  }
  lock_old_cells
  detailed_placement
  unlock_old_cells
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  read_spef -corner slow $eco_build/eco_base_kept.spef
  read_spef -corner fast $eco_build/eco_base_kept.spef
}
check_placement -verbose
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# Nets that repair or legalization touched lose their wires too
set late 0
foreach net [find_touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr late
  }
}
puts "eco: $late more nets rerouted after repair"
estimate_parasitics -global_routing
read_spef -corner slow $eco_build/eco_base_kept.spef
read_spef -corner fast $eco_build/eco_base_kept.spef
report_eco eco_groute

write_db $eco_build/5_eco_groute.odb
write_guides $eco_build/5_eco_groute.guide
write_verilog $eco_build/5_eco_groute.v
