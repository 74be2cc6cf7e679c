# Turns the reissue SRAM by 90 degrees in a copy of a placed database, an
# illegal macro placement that check_floorplan.py must refuse.
# openroad -exit tests/cases/macro_rotated.tcl with AGR_CASE_IN and AGR_CASE_OUT set
read_db $::env(AGR_CASE_IN)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_reissue.u_ram* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(AGR_CASE_OUT)
