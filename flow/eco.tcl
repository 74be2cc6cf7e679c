# One ECO round on the final database: the edit script in AGR_ECO_EDIT adds
# or changes cells, and only those cells move or get new wires.
source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build/6_final.odb
read_constraints
dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set eco_build $::env(AGR_ECO_BUILD)
file mkdir $eco_build

read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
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

# Only new, resized and moved cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [[$inst getMaster] getName]
      && [dict get $before_places $name] eq [list [$inst getLocation] [$inst getOrient]]} {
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

# New wires for every net whose pins changed, or whose cells were resized
# or moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne [[$inst getMaster] getName]
      || [dict get $before_places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    dict set moved $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins {}
  set shifted 0
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    lappend pins "$inst_name/[[$iterm getMTerm] getName]"
    if {[dict exists $moved $inst_name]} {
      set shifted 1
    }
  }
  set name [$net getName]
  if {!$shifted && [dict exists $before_nets $name] && [dict get $before_nets $name] eq [lsort $pins]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: $touched nets rerouted"
global_route -end_incremental -congestion_report_file $eco_build/congestion.rpt
detailed_route -output_drc $eco_build/route_drc.rpt -verbose 1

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
set reports $eco_build/reports
file mkdir $reports
report_stage 7_eco
report_budget_paths $reports/7_eco_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_electrical.txt
