# Failed-peer mask ECO as a patch on the routed base database, through
# placement in the rooms, scan, incremental global route and repair of the
# new nets
source flow/setup.tcl
set ::clock_tree_built 1
set eco_build $::env(AGR_ECO_BUILD)
set reports $eco_build/reports
file mkdir $reports
set base_stage [expr {[info exists ::env(AGR_ECO_BASE)] ? $::env(AGR_ECO_BASE) : "7_eco"}]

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
source eco/edit.tcl
source eco/mask_paths.tcl
source $eco_build/patch/edit.tcl

set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_nets {}
foreach net [$block getNets] {
  dict set before_nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
set before_area [cell_area]
find_rooms

# The global route of the base, kept through the edit
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -start_incremental

# Nets of the patch by name
proc base_net {name} {
  global block
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  return $net
}

proc patch_net {name} {
  global block
  set net [base_net $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match eco_* $name]} {
    error "eco: patch point net $name is not in the base"
  }
  return [odb::dbNet_create $block $name]
}

# Reset tree net nearest a place
proc reset_net {place} {
  global block patch_reset_nets
  lassign [place_xy $place] x y
  set best ""
  set best_distance 1e9
  foreach name $patch_reset_nets {
    set net [base_net $name]
    if {$net eq "NULL"} {
      error "eco: reset net $name is not in the base"
    }
    lassign [net_xy $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Patch cells
set new_flops {}
set new_gates {}
set resets {}
foreach entry $patch_cells {
  lassign $entry name master place connections
  set inst [new_cell $master [db_name $name] $place]
  set pins {}
  foreach connection $connections {
    lassign $connection pin target
    if {[string match @gated* $target]} {
      dict set pins CLK [lindex $target 1]
    } elseif {$target eq "@clock"} {
      dict set pins CLK clock
    } elseif {$target eq "@reset"} {
      if {![dict exists $resets $place]} {
        dict set resets $place [reset_net $place]
      }
      [$inst findITerm $pin] connect [dict get $resets $place]
    } elseif {$target ne "@scan_enable"} {
      if {$pin eq "GCLK"} {
        set clock [patch_net $target]
        $clock setSigType CLOCK
        [$inst findITerm $pin] connect $clock
        dict set pins GCLK $target
      } else {
        [$inst findITerm $pin] connect [patch_net $target]
      }
    }
  }
  set syn_pins([$inst getName]) $pins
  if {[string match ICG* $master]} {
    lappend new_gates [list $inst [$inst getName]]
  } elseif {[string match SDFH* $master]} {
    lappend new_flops [list $inst [$inst getName]]
  }
}
puts "eco: [llength $patch_cells] patch cells, [llength $new_flops] flops, [llength $new_gates] clock gates"

# Patch points
set moved_pins 0
foreach move $patch_moves {
  if {[lindex $move 0] eq "@loads"} {
    # Every load of a base net but the new gate moves to the gate's output
    lassign $move - from to except
    set net [base_net $from]
    if {$net eq "NULL"} {
      error "eco: patch point net $from is not in the base"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq $except} continue
      $iterm disconnect
      $iterm connect [patch_net $to]
      incr moved_pins
    }
    continue
  }
  lassign $move cell pin to
  set inst [$block findInst [db_name $cell]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $cell]
  }
  if {$inst eq "NULL"} {
    error "eco: patch point $cell is not in the base"
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [patch_net $to]
  incr moved_pins
}
puts "eco: $moved_pins base pins moved to patch nets"

build_broadcasts
connect_clocks_and_scan_enable

# Every patch net has a driver and a load
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]]} continue
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "eco: patch net [$net getName] has $drivers drivers and $loads loads"
  }
}


# Placement in the rooms, every base cell locked
report_homes
write_db $eco_build/5_eco_edit.odb
place_new_cells
stitch_scan $build/scan_chains.txt $eco_build/scan_chains.txt

# Nets whose pins changed lose their wires; every other net keeps them and
# is dont_touch through the repair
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

proc clear_touched {} {
  set cleared {}
  foreach net [find_touched_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend cleared [$net getName]
  }
  return $cleared
}
set touched_names [clear_touched]
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  $net setDoNotTouch 1
  lappend kept_nets $net
}
puts "eco: [llength $touched_names] nets to route, [llength $kept_nets] keep their wires"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt

# New and rerouted nets take the global route's estimate, every other net
# its base extraction
proc estimate_eco {} {
  global eco_build build base_stage touched_names
  set handle [open $eco_build/eco_touched_nets.txt w]
  puts $handle [join $touched_names \n]
  close $handle
  exec python3 eco/spef_subset.py $build/$base_stage.spef $eco_build/eco_base_kept.spef $eco_build/eco_touched_nets.txt >@ stdout
  estimate_parasitics -global_routing
  read_spef -corner slow $eco_build/eco_base_kept.spef
  read_spef -corner fast $eco_build/eco_base_kept.spef
}
read_sdc eco/agr_eco_func.sdc
estimate_eco
report_eco eco_edit

# Repair of the new nets and cells
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports test_mode]
# Setup repair is left to the routed stage: here it crashed in its buffer
# removal move, with setup at SS already met on the estimates
repair_timing -hold -hold_margin 15.0
lock_old_cells
detailed_placement
unlock_old_cells
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair.rpt

# Hold misses that repair left (RSZ-0064) get a buffer at their pin, in up
# to three rounds, as in the base's repair ECO
estimate_eco
for {set round 1} {$round <= 3} {incr round} {
  set pins {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 10 -group_path_count 500 -endpoint_path_count 1] {
      dict set pins [get_full_name [$path pin]] [$path pin]
    }
  }
  if {[dict size $pins] == 0} break
  puts "eco: hold round $round, [dict size $pins] endpoints below 10 ps, worst [format %.1f [sta::worst_slack -scene fast -min]] ps at FF"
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
  estimate_eco
}
check_placement -verbose
set touched_names [concat $touched_names [clear_touched]]
set touched_names [lsort -unique $touched_names]
foreach net $kept_nets {
  $net setDoNotTouch 0
}
estimate_eco
report_eco eco_groute
foreach corner {fast slow} {
  report_checks -path_delay min -scenes $corner -group_path_count 12 -endpoint_path_count 1 -format end \
    > $reports/eco_groute_hold_$corner.txt
}
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap} > $reports/eco_groute_hold_paths.txt

set handle [open $reports/eco_nets.txt w]
puts $handle "nets rerouted [llength $touched_names]"
close $handle
write_db $eco_build/5_eco_groute.odb
write_guides $eco_build/5_eco_groute.guide
write_verilog $eco_build/5_eco_groute.v
