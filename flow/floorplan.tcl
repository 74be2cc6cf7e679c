# Floorplan: outline, macros, taps, ECO room, pins, scan flops and power grid
source flow/setup.tcl

read_physical_views
read_timing_views
read_verilog $build/1_synth.v
link_design $design_name
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Measured areas
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set twin_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

# Planned cell area at the target utilization, reported against the outline
set planned_cells [expr {($cell_area + $scan_growth) * (1.0 + $repair_growth)}]
set core_needed [expr {($planned_cells + $macro_area) / $target_utilization}]

# Outline: the one frozen at RTL freeze (specification, "RTL freeze and the
# frozen outline"), die exactly 2:1. Its height is a multiple of 2.16 um, the
# common multiple of the row height, the site width and the M4 and M5 track
# pitches, so macros land on tracks; the flow snaps other sizes to it.
set grid 2.16
if {$frozen_die_height eq ""} {
  error "flow/settings.tcl gives no frozen die height"
}
set margin $core_margin
set die_height $frozen_die_height
set die_width [expr {$outline_aspect * $die_height}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set handle [open $reports/floorplan_size.txt w]
puts $handle [format "standard cells, synthesized        %9.1f um2" $cell_area]
puts $handle [format "scan flop growth                   %9.1f um2" $scan_growth]
puts $handle [format "repair and clock tree growth       %9.1f %%" [expr {100.0 * $repair_growth}]]
puts $handle [format "standard cells, planned            %9.1f um2" $planned_cells]
puts $handle [format "macros                             %9.1f um2" $macro_area]
puts $handle [format "core needed at %2.0f%%                %9.1f um2" [expr {100.0 * $target_utilization}] $core_needed]
puts $handle [format "die                                %7.2f x %.2f um" $die_width $die_height]
puts $handle [format "core                               %7.2f x %.2f um" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
close $handle

# Macros by master and hierarchical name
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  return $found
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc macro_width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Bank columns: row SRAM mirrored with pins east, the merge channel, then
# the deadline SRAM with pins west. The lower half of the bank numbers sits
# above the ingress band, the upper half flush with the north edge.
set row_rams [find_macros fakeram_256x64 {u_scoreboard\.g_bank\[\d+\]\.u_bank\.u_row_ram\.}]
set bank_count [llength $row_rams]
set columns [expr {($bank_count + 1) / 2}]
set bank_height [macro_height [lindex $row_rams 0]]
set ingress_band [expr {floor(($core_top - $core_bottom - 2.0 * $bank_height) / 2.0 / $grid) * $grid}]
set near_row_y [expr {$core_bottom + $ingress_band}]
set far_row_y [expr {$core_top - $bank_height}]

# The columns spread over the west part of the core, a bank gap apart at least
set first_deadline [lindex [find_macros fakeram7_256x32 {u_scoreboard\.g_bank\[\d+\]\.u_bank\.}] 0]
set bank_width [expr {[macro_width [lindex $row_rams 0]] + $bank_channel + [macro_width $first_deadline]}]
set bank_pitch [expr {($bank_share * ($core_right - $core_left) + $bank_gap) / $columns}]
set bank_pitch [expr {max($bank_pitch, $bank_width + $bank_gap)}]
set bank_right 0.0
foreach row_ram $row_rams {
  regexp {g_bank\\?\[(\d+)\\?\]} [$row_ram getName] -> bank
  set deadline_ram [find_macros fakeram7_256x32 "u_scoreboard\\.g_bank\\\[$bank\\\]\\.u_bank\\.u_deadline_ram\\."]
  set column [expr {$bank % $columns}]
  set y [expr {$bank < $columns ? $near_row_y : $far_row_y}]
  set row_width [macro_width $row_ram]
  set x [snap_up [expr {$core_left + $column * $bank_pitch}] 0.048]
  place_at $row_ram $x $y MY
  place_at $deadline_ram [expr {$x + $row_width + $bank_channel}] $y R0
  set bank_right [expr {max($bank_right, $x + $bank_width)}]
  set channel($bank) [list [expr {$x + $row_width}] $y [expr {$x + $row_width + $bank_channel}] [expr {$y + $bank_height}]]
}

# Control column: tile SRAM pair at the north next to the banks, descriptor
# SRAM in the south-east corner, reissue SRAM above it
set tile_low [find_macros fakeram7_256x34 {u_tile\.u_count_ram0\.}]
set tile_high [find_macros fakeram7_256x34 {u_tile\.u_count_ram1\.}]
set tile_x [expr {$bank_right + $bank_gap}]
place_at $tile_low $tile_x [expr {$core_top - [macro_height $tile_low]}] MY
set tile_high_x [expr {$tile_x + [macro_width $tile_low] + $bank_channel}]
place_at $tile_high $tile_high_x [expr {$core_top - [macro_height $tile_high]}] R0
set tile_right [expr {$tile_high_x + [macro_width $tile_high]}]

set descriptor_ram [find_macros fakeram7_64x256 {u_desc\.u_ram\.}]
set descriptor_x [expr {$core_right - [macro_width $descriptor_ram]}]
place_at $descriptor_ram $descriptor_x $core_bottom R0

set reissue_ram [find_macros fakeram7_128x64 {u_reissue\.u_ram\.}]
set reissue_x [expr {$core_right - [macro_width $reissue_ram]}]
set reissue_y [snap_up [expr {$core_bottom + [macro_height $descriptor_ram] + $bank_gap}] $grid]
place_at $reissue_ram $reissue_x $reissue_y R0

if {$tile_right + $macro_spacing_min > $reissue_x && $reissue_y + [macro_height $reissue_ram] + $macro_spacing_min > $core_top - [macro_height $tile_high]} {
  error "control column too narrow: tile SRAMs end at $tile_right um, reissue SRAM starts at $reissue_x um"
}

# Keep-outs around every macro
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, round($core_left * $dbu))}] [expr {max([$box yMin] - $halo, round($core_bottom * $dbu))}] \
    [expr {min([$box xMax] + $halo, round($core_right * $dbu))}] [expr {min([$box yMax] + $halo, round($core_top * $dbu))}]
}

# Taps and end caps, also beside macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_[lindex $vt_flavours 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $vt_flavours 0] -halo_width_x $macro_halo -halo_width_y $macro_halo

# ECO room in each bank channel, beside the merge logic
# These sites stay empty for the failed-peer mask OR gates and buffers.
foreach bank [lsort -integer [array names channel]] {
  lassign $channel($bank) left bottom right top
  reserve_room [list [expr {$left + $macro_halo}] $bottom [expr {$right - $macro_halo}] $top] \
    [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}] \
    $eco_bank_room_width $eco_bank_room_um2
}

# One tie cell for each constant load, since synthesis leaves a single one
set primary [lindex $vt_flavours 0]
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_$primary/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_$primary/H
# The new tie cells stand beside loads that are not placed yet, some in
# macro keep-outs, so they are left to global placement.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# Scan flops
source flow/scan_swap.tcl

# Pins
source flow/pins.tcl

# Power grid
source flow/pdn.tcl

# Results
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
tee -quiet -file $reports/2_floorplan_area.txt report_design_area
