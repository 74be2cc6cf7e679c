# Targets of the specification that the sign-off command does not measure
# openroad -exit scripts/check_targets.tcl, with CHECK_PARTS naming a subset of
# {size utilization vt clocks} and CHECK_SYNTH_REPORT another size report

# Limits
# Utilization, Vt mix and clock frequencies are the specification's. The cell
# ceiling is the locked one. The port-register window is the sign-off clocks
# rule for ASAP7. The plan clocks each macro early, to cover the 50 ps hold
# of the fakeram views: a macro may be clocked at most half of that hold
# after the mean of its clock's flops, and at most half of the 200 ps of
# setup slack that its inputs had at placement before it.
set utilization_limit 0.52
set slvt_limit 0.35
set planned_cells 48000
set cell_ceiling 96000
set port_skew_share 0.05
set port_skew_floor_ps 30.0
set macro_late_ps 25.0
set macro_early_ps 100.0

# Clock leaves from the tree stage on. Sign-off allows 60 ps of slew at a
# clock pin at the typical corner, and the slow corner reads about 8% more,
# so 60 ps here at the slow corner leaves that much for routing. A leaf
# driver stands within leaf_reach_um of each of its sinks.
set clock_sink_slew_ps 60.0
set leaf_reach_um 40.0

set build [expr {[info exists ::env(AGR_BUILD)] ? $::env(AGR_BUILD) : "build/agr"}]
set parts [expr {[info exists ::env(CHECK_PARTS)] ? $::env(CHECK_PARTS) : "size utilization vt clocks"}]
set synth_report [expr {[info exists ::env(CHECK_SYNTH_REPORT)] ? $::env(CHECK_SYNTH_REPORT) : "$build/reports/synth_size.txt"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
source flow/settings.tcl

set misses 0
proc miss {text} {
  incr ::misses
  puts "MISS $text"
}

proc latest {stages} {
  foreach stage $stages {
    if {[file exists $::build/$stage.odb]} {
      return $::build/$stage.odb
    }
  }
  return ""
}

# Cells without signal pins are taps, fillers and decaps
proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

proc open_database {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return $database
}

proc master_area {master} {
  set dbu [[$master getDb] getDbuPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Synthesized size
if {"size" in $parts} {
  puts "== synthesized size ($synth_report)"
  set cells ""
  if {[file exists $synth_report]} {
    set handle [open $synth_report r]
    foreach line [split [read $handle] \n] {
      regexp {^standard cells\s+(\d+)$} $line -> cells
      regexp {^cells without buffers and ties\s+(\d+)$} $line -> logic_cells
    }
    close $handle
  }
  if {$cells eq ""} {
    miss "no standard cell count in $synth_report"
  } else {
    puts [format "standard cells %d, %.3f of the planned %d, %+d from it" $cells \
            [expr {double($cells) / $planned_cells}] $planned_cells [expr {$cells - $planned_cells}]]
    if {[info exists logic_cells]} {
      puts [format "without buffers and ties %d, %.3f of the plan" $logic_cells [expr {double($logic_cells) / $planned_cells}]]
    }
    puts "limit: at most $cell_ceiling standard cells"
    if {$cells > $cell_ceiling} {
      miss "$cells synthesized cells exceed the ceiling of $cell_ceiling"
    }
  }
}

# Utilization at the floorplan, with the planned growth, and as placed
# Logic cells grow by the flow's repair allowance and by the scan twins of any
# flops not yet swapped. Physical-only cells and macros count as they are.
proc utilization {path growth} {
  set database [open_database $path]
  set block [[$database getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set logic 0.0
  set physical 0.0
  set macros 0.0
  set scan_growth 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      continue
    } elseif {[physical_only $master]} {
      set physical [expr {$physical + $area}]
    } else {
      set logic [expr {$logic + $area}]
      if {$growth > 0 && [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set twin [$database findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set scan_growth [expr {$scan_growth + [master_area $twin] - $area}]
      }
    }
  }
  set share [expr {(($logic + $scan_growth) * (1.0 + $growth) + $physical + $macros) / $core_area}]
  puts [format "%s: core %.0f um2, logic %.1f um2, scan growth %.1f um2, physical %.1f um2, macros %.1f um2" \
          [file tail $path] $core_area $logic $scan_growth $physical $macros]
  odb::dbDatabase_destroy $database
  return $share
}

if {"utilization" in $parts} {
  puts "== utilization"
  puts "limit: at most [expr {100 * $utilization_limit}]% at the floorplan, with [expr {round(100 * $repair_growth)}]% growth of the logic, and as placed"
  foreach {stage growth label} [list 2_floorplan $repair_growth "floorplan, planned" 3_place 0.0 "placed"] {
    if {![file exists $build/$stage.odb]} {
      miss "no $build/$stage.odb"
      continue
    }
    set share [utilization $build/$stage.odb $growth]
    puts [format "utilization %s %.1f%%" $label [expr {100 * $share}]]
    if {$share > $utilization_limit} {
      miss [format "utilization %s %.1f%% over %.0f%%" $label [expr {100 * $share}] [expr {100 * $utilization_limit}]]
    }
  }
}

# SLVT share of the cells with a function, on the final database
if {"vt" in $parts} {
  puts "== Vt mix"
  set path [latest {7_eco 6_final}]
  set final [expr {$path ne ""}]
  if {$path eq ""} {
    miss "no final database, so the Vt mix is not judged"
    set path [latest {5_route 4_cts 3_place}]
    if {$path ne ""} {
      puts "for information only, from [file tail $path]:"
    }
  }
  if {$path ne ""} {
    set database [open_database $path]
    set counts [dict create L 0 R 0 SL 0]
    set total 0
    foreach inst [[[$database getChip] getBlock] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [physical_only $master]} continue
      if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
      }
      incr total
    }
    odb::dbDatabase_destroy $database
    foreach flavour {L R SL} {
      puts [format "%-2s %6d  %5.1f%%" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / max($total, 1)}]]
    }
    set share [expr {double([dict get $counts SL]) / max($total, 1)}]
    puts [format "SLVT share %.1f%% of %d cells, limit %.0f%%" [expr {100 * $share}] $total [expr {100 * $slvt_limit}]]
    if {$share > $slvt_limit && $final} {
      miss [format "SLVT share %.1f%% over %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
    }
  }
}

# Clock insertion delay at the port registers and the macros, slow corner
if {"clocks" in $parts} {
  puts "== clock arrival at SS, propagated"
  puts "limits: port flops within the larger of [expr {100 * $port_skew_share}]% of the period and $port_skew_floor_ps ps\
        of the mean over all flops of their clock, macro clock pins from $macro_early_ps ps before to $macro_late_ps ps after that mean"
  set path [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [latest {7_eco 6_final 5_route 4_cts}]}]
  if {$path eq "" || ![file exists $path]} {
    miss "no post-CTS or final database"
  } else {
    read_db $path
    set lib_dir $platform/lib/NLDM
    foreach flavour $vt_flavours {
      set vt ${flavour}VT
      foreach file [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                      SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$file
      }
    }
    foreach master {fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeram7_64x256 fakeram7_128x64} {
      read_liberty $lib_dir/$master.lib
    }
    source $platform/setRC.tcl
    set ::clock_tree_built 1
    if {[catch {read_sdc constraints/agr_func.sdc} message]} {
      miss "constraints/agr_func.sdc stops on this database: $message"
    }
    set_propagated_clock [all_clocks]
    set spef [file rootname $path].spef
    if {[string match *4_cts* [file tail $path]]} {
      set parasitics "estimated from placement"
      estimate_parasitics -placement
    } elseif {[file exists $spef]} {
      set parasitics "from [file tail $spef]"
      read_spef $spef
    } else {
      set parasitics "extracted"
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    }
    puts "database [file tail $path], parasitics $parasitics"

    # Arrival of the rising edge, midway between early and late
    proc arrival {pin} {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      # An unclocked pin reads as an infinite or empty arrival
      if {![string is double -strict $early] || ![string is double -strict $late]
          || abs($early) > 1e6 || abs($late) > 1e6} {
        return ""
      }
      return [expr {($early + $late) / 2.0}]
    }

    proc is_flop {cell} {
      return [regexp {^(SDFH|SDFL|DFFH|DFFL)} [get_property $cell ref_name]]
    }

    set interfaces [dict create \
      eng_clk {arr*_valid arr*_data* arr*_ready req_ready req_valid req_data* rel_ready rel_valid rel_data*} \
      hclk {hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq}]

    dict for {clock patterns} $interfaces {
      set period [get_property [get_clocks $clock] period]
      set window [expr {max($port_skew_share * $period, $port_skew_floor_ps)}]

      # Mean over every flop of the clock
      set arrivals {}
      foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "name==CLK"] {
        if {![is_flop [get_cells -of_objects $pin]]} continue
        set time [arrival $pin]
        if {$time ne ""} {
          dict set arrivals [get_full_name [get_cells -of_objects $pin]] $time
        }
      }
      if {[dict size $arrivals] == 0} {
        miss "$clock reaches no flop"
        continue
      }
      set values [dict values $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "%s: %d flops, insertion delay %.1f to %.1f ps, mean %.1f ps" $clock [llength $values] \
              [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]

      # Flops whose D or Q reaches a port through logic alone
      set port_flops {}
      foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
          set pins [get_fanout -from $port -flat -endpoints_only]
        } else {
          set pins [get_fanin -to $port -flat -startpoints_only]
        }
        foreach pin $pins {
          set cell [get_cells -quiet -of_objects $pin]
          if {$cell ne "" && [is_flop $cell]} {
            dict set port_flops [get_full_name $cell] 1
          }
        }
      }
      set worst 0.0
      set worst_name ""
      set unclocked 0
      set port_values {}
      foreach name [dict keys $port_flops] {
        if {![dict exists $arrivals $name]} {
          incr unclocked
          continue
        }
        set time [dict get $arrivals $name]
        lappend port_values $time
        if {abs($time - $mean) > abs($worst)} {
          set worst [expr {$time - $mean}]
          set worst_name $name
        }
      }
      if {[llength $port_values] == 0} {
        miss "$clock has no port flops"
        continue
      }
      puts [format "%s: %d port flops, %.1f to %.1f ps, worst %+.1f ps from the mean (%s), limit %.1f ps" $clock \
              [llength $port_values] [tcl::mathfunc::min {*}$port_values] [tcl::mathfunc::max {*}$port_values] \
              $worst $worst_name $window]
      if {$unclocked > 0} {
        miss "$clock: $unclocked port flops without a clock arrival"
      }
      if {abs($worst) > $window} {
        miss [format "%s: port flop %s is %+.1f ps from the mean, outside %.1f ps" $clock $worst_name $worst $window]
      }

      # Macro clock pins of this clock
      foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name==clk"] {
        set clocks [lmap item [get_property $pin clocks] {get_name $item}]
        if {$clock ni $clocks} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        set time [arrival $pin]
        if {$time eq ""} {
          miss "$name has no clock arrival"
          continue
        }
        set offset [expr {$time - $mean}]
        puts [format "  macro %-70s %7.1f ps, %+6.1f from the mean" $name $time $offset]
        if {$offset > $macro_late_ps || $offset < -$macro_early_ps} {
          miss [format "%s: macro %s clocked %+.1f ps from the mean, outside -%.0f to +%.0f ps" $clock $name $offset \
                  $macro_early_ps $macro_late_ps]
        }
      }
    }
  }
}

# Clock leaves: slew at every register and macro clock pin, and the reach
# from each leaf driver to its sinks
if {"clocks" in $parts && [info exists mean]} {
  puts "== clock leaves"
  puts "limits: clock pin slew at most $clock_sink_slew_ps ps at SS, leaf driver within $leaf_reach_um um of each sink"
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set worst_slew 0.0
  set worst_slew_pin ""
  set slow_pins 0
  set worst_reach 0.0
  set worst_reach_net ""
  set far_leaves 0
  set leaves 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] == 0} continue
    incr leaves
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach 0.0
    foreach iterm $sinks {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins $name]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $clock_sink_slew_ps} {
        incr slow_pins
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin $name
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set reach [expr {max($reach, (abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu))}]
    }
    if {$reach > $leaf_reach_um} {
      incr far_leaves
    }
    if {$reach > $worst_reach} {
      set worst_reach $reach
      set worst_reach_net [$net getName]
    }
  }
  puts [format "%d leaf nets, worst clock pin slew %.1f ps (%s), worst reach %.1f um (%s)" $leaves \
          $worst_slew $worst_slew_pin $worst_reach $worst_reach_net]
  if {$leaves == 0} {
    miss "no clock leaf net found"
  }
  if {$slow_pins > 0} {
    miss [format "%d clock pins over %.0f ps of slew, worst %.1f ps at %s" $slow_pins $clock_sink_slew_ps \
            $worst_slew $worst_slew_pin]
  }
  if {$far_leaves > 0} {
    miss [format "%d leaf drivers farther than %.0f um from a sink, worst %.1f um on %s" $far_leaves \
            $leaf_reach_um $worst_reach $worst_reach_net]
  }
}

puts "check_targets: [expr {$misses == 0 ? "PASS" : "FAIL, $misses misses"}]"
exit [expr {$misses == 0 ? 0 : 1}]
