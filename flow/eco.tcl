# One ECO round on the final database: the edit script in AGR_ECO_EDIT adds
# or changes cells, and only those cells move or get new wires.
source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build/6_final.odb
set block [ord::get_db_block]
set eco_build $::env(AGR_ECO_BUILD)
file mkdir $eco_build

# The extraction goes in ahead of the constraints, whose port budgets count
# from the clock arrivals at the time they are read
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
read_constraints
dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
remove_fillers

# Cells and nets before the edit
set before_insts {}
set before_places {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [[$inst getMaster] getName]
  dict set before_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set before_nets {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set before_nets [$net getName] [lsort $pins]
}

global_route -start_incremental
source $::env(AGR_ECO_EDIT)

# A swap between threshold-voltage twins keeps the footprint, pins and wires
proc footprint {master_name} {
  return [regsub {_ASAP7_75t_(SL|L|R)$} $master_name ""]
}
proc kept_in_place {inst} {
  global before_insts before_places
  set name [$inst getName]
  return [expr {[dict exists $before_insts $name]
    && [footprint [dict get $before_insts $name]] eq [footprint [[$inst getMaster] getName]]
    && [dict get $before_places $name] eq [list [$inst getLocation] [$inst getOrient]]}]
}

# Only new, resized and moved cells move
set locked {}
foreach inst [$block getInsts] {
  if {[kept_in_place $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# New wires for every net whose pins changed, for every net of a new,
# resized or moved cell, and for every net with a pin on a cell beside one.
# The router once stopped with DRT-1231 (no access point) on untouched pins
# next to new cells, whose old wires held the only access. Old places count
# as well as new ones. A reach of 1 um, with short nets over the change
# counted too, gave 2,542 nets for 40 changed cells and 6,791 violations
# after the first pass, so the reach is a few sites only.
set eco_reroute_reach 0.3
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {round($eco_reroute_reach * $dbu)}]
set changed {}
set areas {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[kept_in_place $inst]} continue
  dict set changed $name 1
  set box [$inst getBBox]
  lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  if {[dict exists $before_places $name]} {
    lassign [lindex [dict get $before_places $name] 0] old_x old_y
    lappend areas [list [expr {$old_x - $reach}] [expr {$old_y - $reach}] \
      [expr {$old_x + [$box getDX] + $reach}] [expr {$old_y + [$box getDY] + $reach}]]
  }
}

# Areas in bins of 10 um, for the lookups below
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
proc near_change {x0 y0 x1 y1} {
  global area_bins bin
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
set beside 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins {}
  set reroute 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $changed [$inst getName]]} {
      set reroute 1
    }
  }
  set name [$net getName]
  if {!$reroute && !([dict exists $before_nets $name] && [dict get $before_nets $name] eq [lsort $pins])} {
    set reroute 1
  }
  if {!$reroute && [llength $areas] > 0} {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      if {[near_change [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set reroute 1
        incr beside
        break
      }
    }
  }
  if {!$reroute} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: [dict size $changed] cells new, resized or moved; $touched nets rerouted, $beside of them beside a change"
global_route -end_incremental -congestion_report_file $eco_build/congestion.rpt
# A pin that still finds no access point stops the router: its net loses
# its wires too, and the route runs once more.
proc route_changes {log} {
  global eco_build
  return [catch {tee -file $log [list detailed_route -output_drc $eco_build/route_drc.rpt -droute_end_iter 64 -verbose 1]}]
}
if {$touched > 0 && [route_changes $eco_build/route_1.log]} {
  set handle [open $eco_build/route_1.log r]
  set blocked [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
  close $handle
  if {[llength $blocked] == 0} {
    error "eco: detailed route stopped, see $eco_build/route_1.log"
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
  if {[route_changes $eco_build/route_2.log]} {
    error "eco: detailed route stopped twice, see $eco_build/route_2.log"
  }
}

# Swaps that keep every wire, once the routes are final
if {[info procs repair_hold_by_swaps] ne ""} {
  repair_hold_by_swaps $build/reports/7_eco_hold_swaps.txt
}

# A signal net of two or more pins must have wires
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "eco: net [$net getName] has no wires"
    incr open_nets
  }
}
if {$open_nets > 0} {
  error "eco: $open_nets nets have no wires"
}

# Fill and results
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
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_build/7_eco.spef
read_spef -corner slow $eco_build/7_eco.spef
read_spef -corner fast $eco_build/7_eco.spef
read_constraints
set reports $eco_build/reports
file mkdir $reports
report_stage 7_eco
report_budget_paths $reports/7_eco_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_electrical.txt
