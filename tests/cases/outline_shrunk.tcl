# Shrinks the outline of a copy of a placed database by one 2.16 um step of
# height, to a die of 267.84 x 133.92 um and a core of 263.52 x 129.60 um at
# the same margins: the outline that a synthesis about 1.5% smaller would have
# sized. check_floorplan.py must refuse it as not the frozen outline.
# openroad -exit tests/cases/outline_shrunk.tcl with AGR_CASE_IN and AGR_CASE_OUT set
read_db $::env(AGR_CASE_IN)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [expr {round(2.16 * $dbu)}]
set width [expr {round(267.84 * $dbu)}]
set height [expr {round(133.92 * $dbu)}]
$block setDieArea [odb::new_Rect 0 0 $width $height]
$block setCoreArea [odb::new_Rect $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts "shrunk: die [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um"
write_db $::env(AGR_CASE_OUT)
