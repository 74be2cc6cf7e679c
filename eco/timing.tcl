# Timing repair of the routed failed-peer mask ECO, into 7_eco
# The route of every signal net on the ECO's guides (eco/route.tcl) took
# setup at SS from +13.2 ps at global route to -199.9 ps, on the bank full
# detect into the full queue's clock gate enables, whose copies stand where
# the spread placement put them, and left slew 12.6 ps over the limit on a
# few new nets and hold at FF 0.1 ps short on the mask flops. Repair runs on
# the route's extraction; only new, resized and moved cells move, and every
# signal net is then routed again on its guide.
source flow/setup.tcl
set ::clock_tree_built 1
set eco_build $::env(AGR_ECO_BUILD)
set reports $eco_build/reports
file mkdir $reports

# The extraction goes in ahead of the constraints, whose port budgets count
# from the clock arrivals at the time they are read
load_stage $eco_build/6_eco_route.odb
read_spef -corner slow $eco_build/6_eco_route.spef
read_spef -corner fast $eco_build/6_eco_route.spef
read_constraints
read_sdc eco/agr_eco_func.sdc
dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
remove_fillers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_nets {}
foreach net [$block getNets] {
  dict set before_nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
proc unchanged {inst} {
  global before_insts
  set name [$inst getName]
  return [expr {[dict exists $before_insts $name]
    && [dict get $before_insts $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
}

# Margins cover the change from the repair's estimate of its own nets to
# their routes. Nets that the repair adds or changes lose their extracted
# parasitics and are estimated without wire (EST-0027: the kit has no wire
# load model), so the margins are wider than the first run's 10 ps of slew,
# 15 ps of setup and 3 ps of hold. Hold aims at 10 ps, over the 6 ps that
# the specification keeps for flat timing in the chip. test_mode is freed
# for the slew repair alone, as in the base.
set slew_margin_repair 20
set setup_margin_repair 40.0
set hold_margin_repair 10.0
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin_repair
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin_repair -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin_repair

set locked {}
foreach inst [$block getInsts] {
  if {[unchanged $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The repair's incremental global route ends before any wire is cleared:
# cleared wires mark their nets for it, and with every net cleared it
# stopped on congestion (GRT-0232).
global_route -end_incremental -congestion_report_file $reports/congestion_timing.rpt

# Every signal net loses its wires and is routed again on its guide. The
# repair's incremental global route gives new guides to the nets it changed;
# every other net keeps the guide that its route followed. Routing only the
# changed nets and the nets beside them (2,890 nets) stopped twice on
# DRT-1231 at pins the repair had not touched, whose access the old wires
# held; the route of every net on the spread placement never met it.
set changed {}
foreach inst [$block getInsts] {
  if {![unchanged $inst]} {
    dict set changed [$inst getName] 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    incr added
  } elseif {[lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco: timing repair added $added cells and resized $resized, [dict size $changed] cells new, resized or moved; $touched nets cleared and routed again"

# A net of two or more pins without a guide would be left open by the router
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} {
    puts "eco: net [$net getName] has no guide"
    incr unguided
  }
}
if {$unguided > 0} {
  error "eco: $unguided nets have no guide after the repair's global route"
}
write_db $eco_build/7_eco_repair.odb

proc route_changes {log} {
  global reports
  return [catch {tee -file $log [list detailed_route -output_drc $reports/7_eco_route_drc.rpt -droute_end_iter 64 -verbose 1]}]
}
if {[route_changes $eco_build/logs/timing_route_1.log]} {
  set handle [open $eco_build/logs/timing_route_1.log r]
  set blocked [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
  close $handle
  if {[llength $blocked] == 0} {
    error "eco: detailed route stopped, see $eco_build/logs/timing_route_1.log"
  }
  foreach {line pin} $blocked {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "eco: no access point at $pin, net [$net getName] rerouted"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[route_changes $eco_build/logs/timing_route_2.log]} {
    error "eco: detailed route stopped twice, see $eco_build/logs/timing_route_2.log"
  }
}

set fillers {}
foreach flavour $vt_flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $eco_build/7_eco.odb
write_def $eco_build/7_eco.def
write_verilog $eco_build/7_eco.v

# Extracted timing at both corners, with the ECO's constraints
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_build/7_eco.spef
read_spef -corner slow $eco_build/7_eco.spef
read_spef -corner fast $eco_build/7_eco.spef
read_constraints 0
read_sdc eco/agr_eco_func.sdc
report_stage 7_eco
report_budget_paths $reports/7_eco_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_electrical.txt
source eco/mask_paths.tcl
set handle [open $reports/7_eco_mask_paths.txt w]
report_mask_paths $handle
close $handle
