# Common setup for the OpenROAD stages of agr
source flow/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build $::env(AGR_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(AGR_THREADS)

set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeram7_64x256 fakeram7_128x64}

proc read_physical_views {} {
  global platform vt_flavours macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}

# Slow and fast corners; the macros have only a typical view, read at both
proc read_timing_views {} {
  global lib_dir vt_flavours macro_masters
  define_corners slow fast
  foreach {corner code} {slow SS fast FF} {
    foreach flavour $vt_flavours {
      set vt ${flavour}VT
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

proc set_parasitic_models {} {
  global platform clock_wire_layer
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  # The platform gives M8 and M9 no resistance, which stops the grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
}

proc load_stage {odb} {
  global platform
  read_db $odb
  read_timing_views
  set_parasitic_models
}

# Any name in the constraints that matches nothing stops the stage.
# The functional constraints hold scan_en low. The repair stages free it, so
# that the shift paths from each QN to the next SI get hold repair and the
# net gets a buffer tree; the checks read the constraints as written.
proc read_constraints {{free_scan_enable 1}} {
  global reports
  tee -file $reports/constraints_read.txt [list read_sdc $::env(AGR_SDC)]
  set handle [open $reports/constraints_read.txt r]
  set unmatched [regexp -all -inline -line {^.*(not found|no valid objects).*$} [read $handle]]
  close $handle
  if {[llength $unmatched] > 0} {
    error "constraints name objects that do not exist:\n[join $unmatched \n]"
  }
  if {$free_scan_enable} {
    unset_case_analysis [get_ports scan_en]
  }
}

proc dont_use_cells {} {
  global synth_dont_use
  set_dont_use [get_lib_cells $synth_dont_use]
}

# Empty placement room for a later ECO, kept with a hard placement blockage.
# The room is the given width and area, lies inside the region, and clears
# other blockages, macros, taps and end caps; the clear spot nearest the
# given centre wins. Sizes in microns.
proc reserve_room {region centre_x centre_y width area} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row [expr {round(0.27 * $dbu)}]
  set step_y [expr {4 * $row}]
  set step_x [expr {round(0.216 * $dbu)}]
  set core_bottom [[$block getCoreArea] yMin]
  lassign [lmap value $region {expr {round($value * $dbu)}}] region_left region_bottom region_right region_top
  set room_width [expr {round($width * $dbu)}]
  set room_height [expr {round(ceil($area / $width / 0.27)) * $row}]

  set obstacles {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set candidates {}
  for {set bottom $region_bottom} {$bottom + $room_height <= $region_top} {incr bottom $step_y} {
    set bottom [expr {$core_bottom + (($bottom - $core_bottom + $row - 1) / $row) * $row}]
    for {set left $region_left} {$left + $room_width <= $region_right} {incr left $step_x} {
      set distance [expr {hypot($left + $room_width / 2.0 - $centre_x * $dbu, $bottom + $room_height / 2.0 - $centre_y * $dbu)}]
      lappend candidates [list $distance $left $bottom]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance left bottom
    set right [expr {$left + $room_width}]
    set top [expr {$bottom + $room_height}]
    set clear 1
    foreach obstacle $obstacles {
      lassign $obstacle x0 y0 x1 y1
      if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return [odb::dbBlockage_create $block $left $bottom $right $top]
    }
  }
  error "no room of $area um2 in the region $region"
}

source flow/reports.tcl
