# Moves the reissue SRAM 2.16 um west in a copy of an ECO database, a place
# that is legal alone but not the base one, which check_floorplan.py --base
# must refuse.
# openroad -exit tests/cases/macro_shifted.tcl with AGR_CASE_IN and AGR_CASE_OUT set
read_db $::env(AGR_CASE_IN)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_reissue.u_ram* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - round(2.16 * $dbu)}] $y
    $inst setPlacementStatus FIRM
    puts "shifted [$inst getName] by -2.16 um"
  }
}
write_db $::env(AGR_CASE_OUT)
