# Global placement and scan stitching, the flow's CI stage
source flow/setup.tcl
load_stage $build/2_floorplan.odb
read_constraints
dont_use_cells

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Supply pins
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  error "unconnected supply pins: [lrange $unconnected 0 9]"
}
check_power_grid -net VDD
check_power_grid -net VSS

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# ECO room beside the register block for the failed-peer mask register
# The room goes where global placement put the register block. Detailed
# placement then moves the few cells that overlap it.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {![string match u_regs.* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
set core [$block getCoreArea]
reserve_room [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]] \
  [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $eco_register_room_width $eco_register_room_um2

source flow/scan_stitch.tcl

estimate_parasitics -placement
report_stage 3_1_global
write_db $build/3_1_global.odb
