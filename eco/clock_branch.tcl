# Clock branch of the mask clock gates, on the ECO database 7_eco
# The edit hangs the four mask clock gates on the clock net above a
# register-block leaf buffer (eco/edit.tcl). With their ICGx5 clock pins
# (1.3 to 2.1 fF each) beside eight leaf buffers, that net's BUFx8 drove
# 31 fF, and at SS its pins read 60 to 72 ps of slew, 62 to 70 ps at the
# gates' clock pins, over the 60 ps bound of a clock leaf. The gates take a
# branch buffer of their own, on the same parent net as that BUFx8, so that
# the branch returns to its base load and the gates stay at its level of the
# tree. Run by make eco-timing after eco/timing.tcl, on its 7_eco, which it
# writes again with its netlist, extraction and reports.
source flow/setup.tcl
set ::clock_tree_built 1
set eco_build $::env(AGR_ECO_BUILD)
set reports $eco_build/reports
file mkdir $reports

load_stage $eco_build/7_eco.odb
read_constraints
read_sdc eco/agr_eco_func.sdc
dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_spef -corner slow $eco_build/7_eco.spef
read_spef -corner fast $eco_build/7_eco.spef
remove_fillers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The gates, their branch net, its driver and the parent net
set gates {}
foreach inst [$block getInsts] {
  if {[string match {u_regs.g_mask*.u_mask_gate.u_icg} [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 4} {
  error "eco: [llength $gates] mask clock gates found, 4 expected"
}
set branch [[[lindex $gates 0] findITerm CLK] getNet]
foreach gate $gates {
  if {[[$gate findITerm CLK] getNet] ne $branch} {
    error "eco: the mask clock gates are not on one clock net"
  }
}
set driver ""
foreach iterm [$branch getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
  error "eco: the mask clock gates' net [$branch getName] has no clock buffer driving it"
}
set parent [[$driver findITerm A] getNet]
puts "eco: mask clock gates on [$branch getName] ([llength [$branch getITerms]] pins), driven by [$driver getName] ([[$driver getMaster] getName]) from [$parent getName]"

set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# The new branch buffer stands at the gates' centre
set sum_x 0
set sum_y 0
foreach gate $gates {
  set box [$gate getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set master [$db findMaster BUFx4_ASAP7_75t_L]
set buffer [odb::dbInst_create $block $master eco_mask_clock_buffer]
set gate_net [odb::dbNet_create $block eco_mask_clock_net]
$gate_net setSigType CLOCK
if {[$branch getNonDefaultRule] ne "NULL"} {
  $gate_net setNonDefaultRule [$branch getNonDefaultRule]
}
[$buffer findITerm A] connect $parent
[$buffer findITerm Y] connect $gate_net
foreach gate $gates {
  set pin [$gate findITerm CLK]
  $pin disconnect
  $pin connect $gate_net
}
$buffer setLocation [expr {$sum_x / 4}] [expr {$sum_y / 4}]
$buffer setPlacementStatus PLACED

# Only the new buffer is legalized
set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $buffer && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] &&
      [dict get $before_insts $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0} {
  error "eco: $moved existing cells moved or changed while the branch buffer was legalized"
}

# The three clock nets are routed again
foreach net [list $parent $branch $gate_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_clock_branch.rpt
# A pin without an access point (DRT-1231) on a net that kept its wires
# gets that net rerouted too, once, as in the timing stage
proc route_branch {log} {
  global reports
  return [catch {tee -file $log [list detailed_route -output_drc $reports/7_eco_clock_drc.rpt -droute_end_iter 64 -verbose 1]}]
}
if {[route_branch $eco_build/logs/clock_branch_route_1.log]} {
  set handle [open $eco_build/logs/clock_branch_route_1.log r]
  set blocked [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
  close $handle
  if {[llength $blocked] == 0} {
    error "eco: detailed route of the clock branch stopped, see $eco_build/logs/clock_branch_route_1.log"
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
  if {[route_branch $eco_build/logs/clock_branch_route_2.log]} {
    error "eco: detailed route of the clock branch stopped twice, see $eco_build/logs/clock_branch_route_2.log"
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
foreach net [list $parent $branch $gate_net] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    puts [format "eco: %s on %s, slew %.1f ps at SS" [get_full_name $pin] [$net getName] \
      [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
  }
}
report_stage 7_eco
report_budget_paths $reports/7_eco_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_electrical.txt
source eco/mask_paths.tcl
set handle [open $reports/7_eco_mask_paths.txt w]
report_mask_paths $handle
close $handle
