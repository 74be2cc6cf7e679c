# Hold in the shift mode by threshold-voltage swaps, on a finished stage
# database (7_eco of either level), in two sessions:
#
#   AGR_HOLD_PHASE=shift  times the shift mode and swaps data-path cells to
#                         a slower twin until hold at FF reaches 8 ps;
#   AGR_HOLD_PHASE=check  times the functional mode again, takes swaps back
#                         (last first) while setup at SS or hold at FF falls
#                         below its guard, and writes the stage's reports.
#
# Why: the kit's clock gate has its clock arcs conditioned on
# "(ENA) + (!ENA * SE)". In the shift mode test_mode holds the SRAM bypass
# gates' ENA at 1, and OpenSTA then passes no clock edge through them, so
# the flow's sessions leave the 805 bypass registers untimed there. The
# sign-off command reads the clock gates without that condition and times
# those registers: on the release run's base its worst hold at FF in the
# shift mode, +3.4 ps, was bypass_q to wb_word_q of bank 1's deadline SRAM.
# The shift phase therefore reads copies of the kit's sequential libraries
# without the condition on the clock gates' arcs, written under the stage's
# build folder, and only for its own session; the functional phase reads the
# kit's files. Only data-path cells are swapped in the shift phase, never a
# flop's or a clock gate's clock side, so the functional mode's hold can
# only gain, and its setup is guarded in the check phase. A swap keeps its
# footprint, pins and wires, so nothing is routed again, and the stage's
# extraction stays valid.
#
# Environment: AGR_HOLD_BUILD (folder of 7_eco.odb and 7_eco.spef),
# AGR_HOLD_FREE_SCAN (1 when the level's report reads the functional mode
# with scan_en free, as the base's repair ECO does), AGR_HOLD_EXTRA_SDC (a
# further SDC of the functional mode, or empty) and AGR_HOLD_MASK_PATHS (1
# to write the ECO's mask path report).
source flow/setup.tcl
source flow/reports.tcl
source flow/hold_swaps.tcl
source flow/shift_views.tcl
set ::clock_tree_built 1

set phase $::env(AGR_HOLD_PHASE)
set stage_build $::env(AGR_HOLD_BUILD)
set reports $stage_build/reports
file mkdir $reports
set swap_report $reports/7_eco_hold_shift_swaps.txt
set hold_target 8.0
set setup_guard 5.0

if {$phase ni {shift check}} {
  error "hold_shift: AGR_HOLD_PHASE must be shift or check, not $phase"
}

proc read_stage_parasitics {} {
  global stage_build
  read_spef -corner slow $stage_build/7_eco.spef
  read_spef -corner fast $stage_build/7_eco.spef
}

if {$phase eq "shift"} {
  read_db $stage_build/7_eco.odb
  read_shift_timing_views $stage_build/liberty
  set_parasitic_models
  # The extraction ahead of the constraints, whose port budgets count from
  # the clock arrivals at the time they are read
  read_stage_parasitics
  set ::env(AGR_SDC) constraints/agr_shift.sdc
  read_constraints 0
  set swaps [repair_hold_by_swaps $swap_report $hold_target $setup_guard 400 {data}]
  if {$swaps > 0} {
    write_db $stage_build/7_eco.odb
    write_def $stage_build/7_eco.def
    write_verilog $stage_build/7_eco.v
  }
  exit 0
}

# Functional check, with the level's own constraints
load_stage $stage_build/7_eco.odb
read_stage_parasitics
read_constraints $::env(AGR_HOLD_FREE_SCAN)
if {$::env(AGR_HOLD_EXTRA_SDC) ne ""} {
  read_sdc $::env(AGR_HOLD_EXTRA_SDC)
}
set block [ord::get_db_block]
set db [ord::get_db]

# The level's report before the shift phase gives the guards' floors
set handle [open $reports/7_eco_summary.txt r]
set summary [read $handle]
close $handle
if {![regexp -line {^slow\s+max\s+worst slack\s+(-?[0-9.]+) ps} $summary -> setup_before]
    || ![regexp -line {^fast\s+min\s+worst slack\s+(-?[0-9.]+) ps} $summary -> hold_before]} {
  error "hold_shift: no worst slack lines in $reports/7_eco_summary.txt"
}
set setup_floor [expr {min($setup_guard, $setup_before)}]
set hold_floor [expr {min($hold_target, $hold_before)}]

set handle [open $swap_report r]
set lines [split [string trim [read $handle]] \n]
close $handle
set taken {}
foreach line [lrange $lines 2 end] {
  set fields [split $line " "]
  if {[llength $fields] >= 3 && ![string match "#*" $line]} {
    lappend taken $fields
  }
}
set taken_back 0
while {[llength $taken] > 0 && ([sta::worst_slack -scene slow -max] < $setup_floor
                                 || [sta::worst_slack -scene fast -min] < $hold_floor)} {
  lassign [lindex $taken end] name old_master
  set taken [lrange $taken 0 end-1]
  set inst [$block findInst $name]
  set master [$db findMaster $old_master]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "hold_shift: cannot take back the swap of $name"
  }
  $inst swapMaster $master
  incr taken_back
}
set setup_after [sta::worst_slack -scene slow -max]
set hold_after [sta::worst_slack -scene fast -min]
set line [format "functional mode after the shift swaps: setup at SS %.1f ps (floor %.1f), hold at FF %.1f ps (floor %.1f); %d shift swaps kept, %d taken back" \
  $setup_after $setup_floor $hold_after $hold_floor [llength $taken] $taken_back]
puts "hold_shift: $line"
set handle [open $swap_report a]
puts $handle "# $line"
close $handle
if {$setup_after < $setup_floor || $hold_after < $hold_floor} {
  error "hold_shift: the functional mode misses its guard with every shift swap taken back"
}
if {$taken_back > 0} {
  write_db $stage_build/7_eco.odb
  write_def $stage_build/7_eco.def
  write_verilog $stage_build/7_eco.v
}
report_stage 7_eco
report_budget_paths $reports/7_eco_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_electrical.txt
if {$::env(AGR_HOLD_MASK_PATHS)} {
  source eco/mask_paths.tcl
  set handle [open $reports/7_eco_mask_paths.txt w]
  report_mask_paths $handle
  close $handle
}
