# Hand-off views of agr, one view or one corner a session
source flow/setup.tcl
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# LEF abstract
# The database's supply pins are the M9 straps. The M8 straps of the same
# mesh are added as pins in this session only, so that the chip's grid can
# connect on either layer. Every layer the block uses is then covered by an
# obstruction over the whole outline, because no chip wire may cross it.
if {$view eq "lef"} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    set straps 0
    foreach swire [[$bterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box getWireShapeType] ne "STRIPE"} {
          continue
        }
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
    if {$straps == 0} {
      error "handoff: [$bterm getName] has no M8 strap"
    }
    puts "handoff: [$bterm getName] pins on M8, $straps straps"
  }
  write_abstract_lef -bloat_occupied_layers $out/agr.lef
}

# Netlists
# Fill, decap and tap cells have no logic and stay out of the plain
# netlist. The netlist with supplies keeps every cell for LVS.
if {$view eq "netlist"} {
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out/agr.v
  write_verilog -include_pwr_gnd $out/agr_pwr.v
}

# Liberty timing model of one corner
# Only this corner's cells are loaded, because with a second corner in the
# session the fast model gets the slow clock-to-output. The constraints have
# no driving cell, which write_timing_model would add to every arc. The file
# names follow read_timing_views in flow/setup.tcl, and the macros have only
# their typical view.
if {$view eq "liberty"} {
  set code $::env(HANDOFF_CORNER)
  foreach flavour $vt_flavours {
    set vt ${flavour}VT
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
  set_parasitic_models

  set ::clock_tree_built 1
  read_constraints 0
  read_spef $::env(HANDOFF_SPEF)

  # Release port at this corner
  report_checks -path_delay max -to [get_ports rel_valid] > $reports/liberty_$code.txt
  report_checks -path_delay min -to [get_ports rel_valid] >> $reports/liberty_$code.txt

  set corner [string tolower $code]
  set model $out/agr_$corner.lib
  set raw $build/agr_$corner.lib
  write_timing_model -library_name agr_$corner -cell_name agr $raw

  # Supplies as pg_pin groups
  # write_timing_model gives the supply ports as plain inputs, which the chip
  # would time and connect as signals. They become pg_pin groups at the
  # corner's voltage. The area statement also lacks its semicolon.
  set handle [open $raw r]
  set text [read $handle]
  close $handle
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "handoff: no nom_voltage in $raw"
  }
  set maps {}
  foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set level [expr {$type eq "POWER" ? $voltage : 0.0}]
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    append maps "  voltage_map ($name, $level);\n"
    set pin_pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set pg_pin "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
    if {[regsub $pin_pattern $text $pg_pin text] != 1} {
      error "handoff: supply pin $name not found in $raw"
    }
  }
  regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$maps" text
  regsub {(\n\s*area\s*:\s*[0-9.]+)\s*\n} $text "\\1;\n" text
  set handle [open $model w]
  puts -nonewline $handle $text
  close $handle

  # The edited model must read back. OpenSTA warns that the library exists
  # and parses the file all the same.
  read_liberty $model
  puts "handoff: $model read back"
}
