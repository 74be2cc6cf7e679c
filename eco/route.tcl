# Detailed route of the failed-peer mask ECO, then fill, extraction and
# reports, into 6_eco_route; the timing repair (eco/timing.tcl) follows
source flow/setup.tcl
set ::clock_tree_built 1
set eco_build $::env(AGR_ECO_BUILD)
set reports $eco_build/reports
file mkdir $reports

read_db $eco_build/5_eco_groute.odb
read_guides $eco_build/5_eco_groute.guide
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# A net left with its driver alone has no guide and stops the router
# (DRT-0222), so its pin is disconnected
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} continue
  foreach iterm [$net getITerms] {
    puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] drives nothing, disconnected"
    $iterm disconnect
  }
}

# Every signal net is routed again on the ECO's guides, unless
# AGR_ECO_ROUTE_ALL is 0, when only the nets without wires are. The router
# walks the whole die in every pass either way. Routing only the changed
# nets left 32,991 violations after the first pass and 10,154 after the
# second, against 19,935 for the whole base design, and then stopped on a pin
# the ECO did not touch (DRT-1231), which starts the passes over.
set route_all [expr {![info exists ::env(AGR_ECO_ROUTE_ALL)] || $::env(AGR_ECO_ROUTE_ALL)}]
if {$route_all} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "eco: wires of $cleared more nets cleared, every signal net is routed"
}

# A pin that finds no access point stops the router, as in the repair ECO:
# its net loses its wires too and the route runs once more.
proc route_changes {log} {
  global reports
  return [catch {tee -file $log [list detailed_route -output_drc $reports/6_eco_route_drc.rpt -droute_end_iter 64 -verbose 1]}]
}
if {[route_changes $eco_build/logs/route_1.log]} {
  set handle [open $eco_build/logs/route_1.log r]
  set blocked [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
  close $handle
  if {[llength $blocked] == 0} {
    error "eco: detailed route stopped, see $eco_build/logs/route_1.log"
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
  if {[route_changes $eco_build/logs/route_2.log]} {
    error "eco: detailed route stopped twice, see $eco_build/logs/route_2.log"
  }
}

# Fill
set fillers {}
foreach flavour $vt_flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $eco_build/6_eco_route.odb
write_def $eco_build/6_eco_route.def
write_verilog $eco_build/6_eco_route.v

# Extracted timing at both corners, with the ECO's constraints
read_timing_views
set_parasitic_models
read_constraints 0
read_sdc eco/agr_eco_func.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_build/6_eco_route.spef
read_spef -corner slow $eco_build/6_eco_route.spef
read_spef -corner fast $eco_build/6_eco_route.spef
report_stage 6_eco_route
report_budget_paths $reports/6_eco_route_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_route_electrical.txt
source eco/mask_paths.tcl
set handle [open $reports/6_eco_route_mask_paths.txt w]
report_mask_paths $handle
close $handle
