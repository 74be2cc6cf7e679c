# Timing repair of the routed failed-peer mask ECO, into 7_eco
# The route of every signal net on the ECO's guides (eco/route.tcl) took
# setup at SS from +13.2 ps at global route to -199.9 ps, on the bank full
# detect into the full queue's clock gate enables, whose copies stand where
# the spread placement put them, and left slew 12.6 ps over the limit on a
# few new nets and hold at FF 0.1 ps short on the mask flops. Repair runs on
# the route's extraction; only new, resized and moved cells move, and only
# their nets and the nets of the cells beside them get new wires.
source flow/setup.tcl
set ::clock_tree_built 1
set eco_build $::env(AGR_ECO_BUILD)
set reports $eco_build/reports
file mkdir $reports

load_stage $eco_build/6_eco_route.odb
read_constraints
read_sdc eco/agr_eco_func.sdc
dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_spef -corner slow $eco_build/6_eco_route.spef
read_spef -corner fast $eco_build/6_eco_route.spef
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
# their routes. test_mode is freed for the slew repair alone, as in the base.
set slew_margin_repair 10
set setup_margin_repair 15.0
set hold_margin_repair 3.0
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

# New wires for the nets of new, resized and moved cells, for nets whose
# pins changed, and for the nets of cells within a few sites of a change,
# whose old wires may hold the only pin access (DRT-1231 in the base's
# repair ECO)
set reach [expr {round(0.3 * $dbu)}]
set areas {}
set changed {}
foreach inst [$block getInsts] {
  if {[unchanged $inst]} continue
  dict set changed [$inst getName] 1
  set box [$inst getBBox]
  lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  if {[dict exists $before_insts [$inst getName]]} {
    lassign [lindex [dict get $before_insts [$inst getName]] 1] old_x old_y
    lappend areas [list [expr {$old_x - $reach}] [expr {$old_y - $reach}] \
      [expr {$old_x + [$box getDX] + $reach}] [expr {$old_y + [$box getDY] + $reach}]]
  }
}
set bin [expr {10 * $dbu}]
set area_bins {}
foreach area $areas {
  lassign $area x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend area_bins "$bx,$by" $area
    }
  }
}
proc near_change {box} {
  global area_bins bin
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $area_bins "$bx,$by"]} continue
      foreach area [dict get $area_bins "$bx,$by"] {
        lassign $area ax0 ay0 ax1 ay1
        if {$x0 <= $ax1 && $x1 >= $ax0 && $y0 <= $ay1 && $y1 >= $ay0} {
          return 1
        }
      }
    }
  }
  return 0
}
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set name [$net getName]
  set reroute [expr {![dict exists $before_nets $name]
    || [dict get $before_nets $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]}]
  foreach iterm [$net getITerms] {
    if {$reroute} break
    set inst [$iterm getInst]
    if {[dict exists $changed [$inst getName]] || [near_change [$inst getBBox]]} {
      set reroute 1
    }
  }
  if {!$reroute} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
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
puts "eco: timing repair added $added cells and resized $resized, [dict size $changed] cells new, resized or moved; $touched nets rerouted"
global_route -end_incremental -congestion_report_file $reports/congestion_timing.rpt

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
read_constraints 0
read_sdc eco/agr_eco_func.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_build/7_eco.spef
read_spef -corner slow $eco_build/7_eco.spef
read_spef -corner fast $eco_build/7_eco.spef
report_stage 7_eco
report_budget_paths $reports/7_eco_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_electrical.txt
source eco/mask_paths.tcl
set handle [open $reports/7_eco_mask_paths.txt w]
report_mask_paths $handle
close $handle
