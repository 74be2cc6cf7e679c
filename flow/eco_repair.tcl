# Repair on the routed database, with the parasitics of the final extraction

# Clock leaf buffers far from their registers
# CTS left some leaf buffers up to 35 um from their registers, behind the
# bank channels, and the long leaf wire gave 75 ps of clock slew at TT
# against the 60 ps limit (80 ps at SS). A leaf buffer whose registers see
# more than clock_slew_aim at the slow corner moves to their centre, and the
# legalizer then finds it a site nearby. Buffers that drive other buffers
# stay, so that no subtree's insertion delay moves.
set clock_slew_aim 60.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set worst 0.0
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
      set leaf 0
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  if {!$leaf || $sinks == 0 || $worst <= $clock_slew_aim} continue
  lassign [$inst getLocation] old_x old_y
  set new_x [expr {round($sum_x / $sinks)}]
  set new_y [expr {round($sum_y / $sinks)}]
  $inst setLocation $new_x $new_y
  puts [format "eco: moved %s from %.2f %.2f to %.2f %.2f um, %d sinks, worst slew %.1f ps" [$inst getName] \
    [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] [expr {$new_x / double($dbu)}] \
    [expr {$new_y / double($dbu)}] $sinks $worst]
}

# Slew and setup
# test_mode is freed for the slew repair alone, as at placement, so that its
# nets get buffers without opening the reset-bypass paths to timing repair.
# Only what misses on the routed extraction is repaired. The stages before
# keep their margins, and any change here costs detailed-route passes over
# the whole die of 25 to 30 minutes each.
set slew_margin_eco 0
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin_eco
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0 -skip_last_gasp

# Hold by threshold-voltage swaps, after the routes are final (flow/eco.tcl)
source flow/hold_swaps.tcl
