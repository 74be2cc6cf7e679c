# Hold endpoints at FF by class, one database and one mode per session
source flow/setup.tcl
set ::clock_tree_built 1

set level $::env(PROBE_LEVEL)
set mode $::env(PROBE_MODE)
set database $::env(PROBE_DB)
set parasitics $::env(PROBE_SPEF)
set chain_file $::env(PROBE_CHAINS)
set report_file $::env(PROBE_REPORT)
if {$level ni {base eco} || $mode ni {func shift}} {
  error "hold_probe: PROBE_LEVEL must be base or eco and PROBE_MODE func or shift"
}

set constraints [list $::env(AGR_SDC)]
if {$level eq "eco" && $mode eq "func"} {
  lappend constraints eco/agr_eco_func.sdc
}
foreach path [list $database $parasitics $chain_file {*}$constraints] {
  if {![file readable $path] || [file size $path] == 0} {
    error "hold_probe: cannot read $path"
  }
}

# Extraction before the constraints
# The SDC sets each port budget from the mean clock arrival at the time it
# is read, so the SPEF must be loaded first or the budgets come from
# estimated wires.
# The shift mode reads the sequential libraries without the clock gates'
# arc condition, as sign-off does (flow/shift_views.tcl)
if {$mode eq "shift"} {
  source flow/shift_views.tcl
  read_db $database
  read_shift_timing_views [file dirname $report_file]/liberty
  set_parasitic_models
} else {
  load_stage $database
}
read_spef -corner slow $parasitics
read_spef -corner fast $parasitics

# Both modes read their SDC as written, scan_en and test_mode held by case
# analysis, as sign-off does
read_constraints 0
if {$level eq "eco" && $mode eq "func"} {
  read_sdc eco/agr_eco_func.sdc
}

proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# Clock gates in shift
# With the kit's libraries, the clock gate passes no rising edge in OpenSTA
# when ENA or SE is held at 1 (a falling-only arc's condition then disables
# its default arc), and 7,920 registers of the release 1.0 base were left
# untimed in shift. The shift mode therefore reads the sequential libraries
# without that condition, as sign-off does, and no gate is forced.
set forced_gates {}

# First flop of each chain
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set block [ord::get_db_block]
set first_flops {}
set expect_first 0
set handle [open $chain_file r]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain \d+ } $line]} {
    set expect_first 1
  } elseif {$expect_first && [regexp {^0 (\S+) [01]$} $line -> name]} {
    if {[$block findInst [db_name $name]] eq "NULL"} {
      error "hold_probe: first flop $name of $chain_file is not in $database"
    }
    dict set first_flops $name/SI 1
    set expect_first 0
  }
}
close $handle
if {[dict size $first_flops] == 0} {
  error "hold_probe: no chain in $chain_file"
}

proc instance_of {pin} {
  set name [plain_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return ""
  }
  return [string range $name 0 [expr {$slash - 1}]]
}

proc master_of {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] != 1} {
    return ""
  }
  return [get_property $cell ref_name]
}

proc unit_of {instance} {
  if {[regexp {^u_scoreboard\.(u_crossbar\.)?g_bank\[(\d+)\]\.} $instance -> crossbar bank]} {
    return "u_scoreboard bank $bank"
  }
  if {[string match u_scoreboard.* $instance]} {
    return "u_scoreboard outside the banks"
  }
  if {[regexp {^(u_[^.]+)\.} $instance -> unit]} {
    return $unit
  }
  return ""
}

# Classes, first match wins: a chain's first SI, the failed-peer mask
# (ECO only), SRAM macro pins, scan inputs, other input ports, register to
# register by the endpoint's unit, other. A bank's crossbar queues count
# with the bank, since they are placed beside it. Unnamed registers and
# paths from a macro count as other.
proc classify {end_pin start_pin} {
  global first_flops level
  set end_name [plain_name $end_pin]
  set start_name [plain_name $start_pin]
  set end_instance [instance_of $end_pin]
  set start_instance [instance_of $start_pin]
  set end_master [master_of $end_pin]
  set start_master [master_of $start_pin]

  if {[dict exists $first_flops $end_name]} {
    return "scan chain first flops"
  }
  if {$level eq "eco" && [string match u_scoreboard.g_bank* $end_instance]
      && ([string match u_regs.g_mask*.mask_q* $start_instance] || [string match u_regs.mask_hold_q* $start_instance])} {
    return "failed-peer mask"
  }
  if {[string match fakeram* $end_master]} {
    return "SRAM macro pins"
  }
  if {$start_instance eq "" && [string match scan_in* $start_name]} {
    return "scan_in ports"
  }
  if {$start_instance eq ""} {
    return "input ports"
  }
  if {[regexp {^(SDF|DFF)} $start_master] && [regexp {^(SDF|DFF|ICG)} $end_master]} {
    set unit [unit_of $end_instance]
    if {$unit ne ""} {
      return $unit
    }
  }
  return "other"
}

# Every hold endpoint at FF, its worst path only
set thresholds {0 2 4 6 10}
set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1]
set worst_by_end {}
foreach end $ends {
  set slack [sta::time_sta_ui [$end slack]]
  set end_name [plain_name [$end pin]]
  if {[dict exists $forced_gates [instance_of [$end pin]]]} continue
  if {[dict exists $worst_by_end $end_name] && [lindex [dict get $worst_by_end $end_name] 0] <= $slack} continue
  set start_pin [get_property $end startpoint]
  dict set worst_by_end $end_name [list $slack [classify [$end pin] $start_pin] [plain_name $start_pin]]
}
if {[dict size $worst_by_end] == 0} {
  error "hold_probe: no hold endpoint at FF"
}

set classes [dict create]
set close {}
set first_timed 0
dict for {end_name entry} $worst_by_end {
  lassign $entry slack class start_name
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create count 0 below [lrepeat [llength $thresholds] 0] worst {}]
  }
  dict with classes $class {
    incr count
    set index 0
    foreach limit $thresholds {
      if {$slack < $limit} {
        lset below $index [expr {[lindex $below $index] + 1}]
      }
      incr index
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $end_name $start_name]
    }
  }
  if {$slack < [lindex $thresholds end]} {
    lappend close [list $slack $class $end_name $start_name]
  }
  if {$class eq "scan chain first flops"} {
    incr first_timed
  }
}
if {$first_timed == 0} {
  error "hold_probe: no first flop of $chain_file is a hold endpoint"
}

# Registers that no clock reaches
set unclocked {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "name==CLK"] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    set unit [unit_of [instance_of $pin]]
    dict incr unclocked [expr {$unit eq "" ? "other" : $unit}]
  }
}

# Report
set handle [open $report_file w]
puts $handle "hold endpoints at FF, $level database, $mode mode"
puts $handle "database $database"
puts $handle "parasitics $parasitics"
puts $handle "constraints [join $constraints {, }]"
puts $handle "scan chains $chain_file, [dict size $first_flops] chains, $first_timed first SI pins timed"
puts $handle "[dict size $worst_by_end] endpoints timed"
if {[dict size $forced_gates] > 0} {
  puts $handle "[dict size $forced_gates] clock gates with SE set to 0 so that the clock passes"
}
set untimed [tcl::mathop::+ 0 {*}[dict values $unclocked]]
puts $handle "$untimed registers without a clock arrival, not counted[join [lmap {unit count} $unclocked {format ", %s %d" $unit $count}] {}]"
puts $handle ""

set order {"input ports" "scan_in ports" "scan chain first flops" "SRAM macro pins" "failed-peer mask"}
foreach class [lsort [dict keys $classes]] {
  if {$class ni $order && $class ne "other"} {
    lappend order $class
  }
}
lappend order other
set total_below [lrepeat [llength $thresholds] 0]
dict for {class values} $classes {
  set index 0
  foreach count [dict get $values below] {
    lset total_below $index [expr {[lindex $total_below $index] + $count}]
    incr index
  }
}
puts $handle [format "%-32s %9s %5s %5s %5s %5s %5s  %s" class endpoints <0 <2 <4 <6 <10 "worst slack (ps), endpoint, start point"]
foreach class $order {
  if {![dict exists $classes $class]} {
    if {$class ne "failed-peer mask" || $level eq "eco"} {
      puts $handle [format "%-32s %9d %5d %5d %5d %5d %5d" $class 0 0 0 0 0 0]
    }
    continue
  }
  dict with classes $class {
    lassign $worst slack end_name start_name
    puts $handle [format "%-32s %9d %5d %5d %5d %5d %5d  %+.2f %s from %s" $class $count {*}$below $slack $end_name $start_name]
  }
}
puts $handle [format "%-32s %9d %5d %5d %5d %5d %5d" "all classes" [dict size $worst_by_end] {*}$total_below]

# The mask class holds only endpoints whose worst path starts at the mask,
# so the mask's own worst path is given as well
if {$level eq "eco"} {
  set mask_flops [concat [get_cells u_regs.g_mask*.mask_q*] [get_cells u_regs.mask_hold_q*]]
  set paths [find_timing_paths -path_delay min -scenes fast -from $mask_flops -to [get_pins u_scoreboard.g_bank*/D]]
  puts $handle ""
  if {[llength $paths] == 0} {
    puts $handle "failed-peer mask to the banks: no path"
  } else {
    set path [lindex $paths 0]
    puts $handle [format "failed-peer mask to the banks, worst path: %+.2f ps at %s from %s" \
      [sta::time_sta_ui [$path slack]] [plain_name [$path pin]] [plain_name [get_property $path startpoint]]]
  }
}

puts $handle ""
puts $handle "endpoints below [lindex $thresholds end] ps"
foreach entry [lsort -real -index 0 $close] {
  lassign $entry slack class end_name start_name
  puts $handle [format "%+7.2f  %-32s %s from %s" $slack $class $end_name $start_name]
}
close $handle

puts "hold_probe: $level $mode, [dict size $worst_by_end] endpoints, [llength $close] below [lindex $thresholds end] ps, report $report_file"
