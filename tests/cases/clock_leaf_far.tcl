# Moves one clock leaf buffer 50 um away from its registers in a copy of the
# clock tree database, which must fail the clock leaf targets.
# openroad -exit tests/cases/clock_leaf_far.tcl with AGR_CASE_IN and AGR_CASE_OUT set
read_db $::env(AGR_CASE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The first clock buffer that drives register clock pins only
set leaf ""
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set registers 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    } else {
      incr others
    }
  }
  if {$registers > 4 && $others == 0} {
    set leaf $inst
    break
  }
}
if {$leaf eq ""} {
  error "no clock leaf buffer found"
}

# 50 um towards the middle of the core
lassign [$leaf getLocation] x y
set core [$block getCoreArea]
set step [expr {50 * $dbu}]
set x [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? $x + $step : $x - $step}]
$leaf setLocation $x $y
puts "moved [$leaf getName] to [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
write_db $::env(AGR_CASE_OUT)
