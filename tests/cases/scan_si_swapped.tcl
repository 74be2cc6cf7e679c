# Swaps the scan inputs of two flops of chain 3 in a copy of a stitched
# database, which breaks the chain and must fail scan_shift_sim.sh.
# openroad -exit tests/cases/scan_si_swapped.tcl with AGR_CASE_IN, AGR_CASE_CHAINS and AGR_CASE_OUT set
read_db $::env(AGR_CASE_IN)
set block [ord::get_db_block]

# Flops at positions 100 and 300 of chain 3
set wanted {}
set handle [open $::env(AGR_CASE_CHAINS) r]
set chain -1
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} continue
  if {$chain == 3 && [regexp {^(100|300) (\S+) [01]$} $line -> position name]} {
    dict set wanted $name $position
  }
}
close $handle

set flops {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $wanted $name]} {
    lappend flops $inst
  }
}
if {[llength $flops] != 2} {
  error "found [llength $flops] of the two flops"
}

lassign $flops first second
set first_si [$first findITerm SI]
set second_si [$second findITerm SI]
set first_net [$first_si getNet]
set second_net [$second_si getNet]
$first_si disconnect
$second_si disconnect
$first_si connect $second_net
$second_si connect $first_net
puts "swapped the scan inputs of [$first getName] and [$second getName]"
write_db $::env(AGR_CASE_OUT)
