# Threshold-voltage swaps on the routed failed-peer mask ECO, in place on 7_eco
# The timing stage's route of every signal net can leave a few setup misses
# at SS that its repair, on estimates, did not see. The ECO database with the
# mask clock gates on a branch buffer of their own read -31.9 ps on one
# endpoint, the enable of a bank full queue's clock gate. A cell swapped to
# its SLVT twin keeps its footprint, pins and wires, so no cell moves and no
# net is routed again. Only combinational cells and data buffers of a missed
# path are swapped, never a flop, a clock gate or a cell on a clock net, and
# a swap is taken back when the worst hold slack at FF falls below its value
# before the stage. The extraction is written again, and the stage's reports
# are the flow's report 7_eco. Run by make eco-timing after eco/timing.tcl;
# on a database that meets the target it changes nothing.
source flow/setup.tcl
set ::clock_tree_built 1
set eco_build $::env(AGR_ECO_BUILD)
set reports $eco_build/reports
file mkdir $reports

# Setup slack aimed for at SS, over sign-off's 0 ps
set setup_target_ps 5.0
set max_swaps 60

# Functional constraints with scan_en held at 0, as sign-off's functional mode
load_stage $eco_build/7_eco.odb
# The timing stage's extraction. No extraction runs before write_db, since
# extract_parasitics drops the wires' patches from the database: a first
# version of this stage extracted at its start, and sign-off then found
# thousands of corner-spacing and via-enclosure errors in its GDS.
read_spef -corner slow $eco_build/7_eco.spef
read_spef -corner fast $eco_build/7_eco.spef
# The constraints come after the extraction, since their port budgets count
# from the clock arrivals at the time they are read. Read before it, the
# scan inputs' hold budget came from estimated wires, and the stage read
# 4.9 ps of hold at FF where the flow's report read 3.3 ps.
read_constraints 0
read_sdc eco/agr_eco_func.sdc
dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

proc swappable {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavour]} {
    return ""
  }
  if {[string match *DFF* $base] || [string match SDF* $base] || [string match ICG* $base]
      || [string match DLL* $base] || [string match DHL* $base] || [string match TAPCELL* $base]
      || [string match FILLER* $base] || [string match DECAP* $base] || [string match TIE* $base]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} {
      return ""
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        if {[[$load getMTerm] getName] in {CLK GCLK}} {
          return ""
        }
      }
    }
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

set hold_floor [sta::worst_slack -scene fast -min]
set setup_before [sta::worst_slack -scene slow -max]
puts [format "eco: before the swaps, setup %.1f ps at SS, hold %.1f ps at FF" $setup_before $hold_floor]

set swapped {}
set refused {}
set swaps 0
while {$swaps < $max_swaps} {
  set worst [sta::worst_slack -scene slow -max]
  if {$worst >= $setup_target_ps} break
  set ends [find_timing_paths -path_delay max -scenes slow -slack_max $setup_target_ps -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} break
  set end [lindex $ends 0]
  set end_name [get_full_name [$end pin]]
  set candidates {}
  foreach pin [[$end path] pins] {
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] != 1} continue
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst eq "" || [dict exists $refused [$inst getName]]} continue
    set twin [swappable $inst]
    if {$twin ne ""} {
      lappend candidates [list $inst $twin]
    }
  }
  if {[llength $candidates] == 0} {
    puts [format "eco: no cell left to swap on the path to %s (%.1f ps)" $end_name $worst]
    break
  }
  set took 0
  foreach candidate $candidates {
    lassign $candidate inst twin
    set old [$inst getMaster]
    $inst swapMaster $twin
    set hold [sta::worst_slack -scene fast -min]
    if {$hold < $hold_floor} {
      $inst swapMaster $old
      dict set refused [$inst getName] 1
      puts [format "eco: %s to %s taken back, hold %.1f ps at FF" [$inst getName] [$twin getName] $hold]
      continue
    }
    dict set swapped [$inst getName] [list [$old getName] [$twin getName]]
    dict set refused [$inst getName] 1
    incr swaps
    set took 1
    puts [format "eco: %s %s to %s on the path to %s, setup %.1f ps at SS" [$inst getName] \
      [$old getName] [$twin getName] $end_name [sta::worst_slack -scene slow -max]]
    break
  }
  if {!$took} {
    puts [format "eco: every swap on the path to %s was taken back (%.1f ps)" $end_name $worst]
    break
  }
}
set setup_after [sta::worst_slack -scene slow -max]
set hold_after [sta::worst_slack -scene fast -min]
puts [format "eco: %d cells swapped to SLVT, setup %.1f to %.1f ps at SS, hold %.1f to %.1f ps at FF" \
  [dict size $swapped] $setup_before $setup_after $hold_floor $hold_after]
if {$setup_after < $setup_target_ps} {
  puts [format "eco: setup %.1f ps at SS stays under the %.1f ps aimed for" $setup_after $setup_target_ps]
}
set handle [open $reports/7_eco_vt_swaps.txt w]
puts $handle [format "setup at SS %.1f ps before, %.1f ps after; hold at FF %.1f ps before, %.1f ps after" \
  $setup_before $setup_after $hold_floor $hold_after]
dict for {name masters} $swapped {
  puts $handle "$name [lindex $masters 0] [lindex $masters 1]"
}
close $handle

# Hold to 8 ps at FF in both modes, by swaps that keep every wire
source flow/hold_swaps.tcl
unset_case_analysis [get_ports scan_en]
set hold_swaps [repair_hold_by_swaps $reports/7_eco_hold_swaps.txt]
set_case_analysis 0 [get_ports scan_en]

if {[dict size $swapped] > 0 || $hold_swaps > 0} {
  write_db $eco_build/7_eco.odb
  write_def $eco_build/7_eco.def
  write_verilog $eco_build/7_eco.v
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
}
