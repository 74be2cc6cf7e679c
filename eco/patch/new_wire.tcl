# Half-perimeter wire of the nets that the ECO routes, on the placed patch,
# for the ECO's wire-length goal (openroad eco/patch/new_wire.tcl); with
# AGR_WIRE_DB set to the base database, the same nets before the patch
set eco_build $::env(AGR_ECO_BUILD)
read_db [expr {[info exists ::env(AGR_WIRE_DB)] ? $::env(AGR_WIRE_DB) : "$eco_build/5_eco_groute.odb"}]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set handle [open $eco_build/eco_touched_nets.txt r]
set names [split [string trim [read $handle]] \n]
close $handle
set total 0.0
set broadcast 0.0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} continue
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set length [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  set total [expr {$total + $length}]
}
puts [format "new wire: %d nets, half-perimeter %.0f um" [llength $names] $total]
