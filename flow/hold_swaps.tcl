# Hold repair by threshold-voltage swaps on a routed database
# Hold buffers from repair_timing on the routed base (57 of them for 10 ps)
# needed a route of 764 nets, whose detailed route stopped twice on DRT-1231
# at pins that no change touched, after 90 minutes. A cell swapped to a twin
# of another flavour keeps its footprint, pins and wires, so nothing is
# routed again and the repair reads the parasitics that sign-off extracts
# from the same wires. Call it with the extraction and then the constraints
# loaded, and only after any incremental global route has closed: that
# route drops the wires of a cell's nets when its master changes.
#
# For each endpoint under the target at FF, worst first, the steps are:
# a slower twin (SLVT to LVT, LVT to RVT) of a cell on the data path, the
# launch flop included; then the capture flop in another flavour, whose hold
# time differs; then a faster twin of the clock buffers and gates of the
# three levels above the capture flop, which clocks it earlier. A swap
# is taken back when setup at SS falls below the floor, when the endpoint
# gains nothing, or when the worst hold slack falls.

proc hold_swap_twin {inst direction} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> base flavour]} {
    return NULL
  }
  set next [dict get {slower {SL L L R R {}} faster {R L L SL SL {}}} $direction $flavour]
  if {$next eq ""} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
}

# Data-path cells: no clock gate, tie or physical cell, nothing on a clock net
proc hold_swap_data_cell {inst} {
  set base [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] ""]
  foreach pattern {ICG* DLL* DHL* TAPCELL* FILLER* DECAP* TIE*} {
    if {[string match $pattern $base]} {
      return 0
    }
  }
  set flop [expr {[string match *DFF* $base] || [string match SDF* $base]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ($flop && [[$iterm getMTerm] getName] eq "CLK")} continue
    if {[$net getSigType] eq "CLOCK"} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isOutputSignal] && [[$load getMTerm] getName] in {CLK GCLK}} {
          return 0
        }
      }
    }
  }
  return 1
}

# Clock buffers and gates above a flop, three levels up
proc hold_swap_clock_buffers {flop} {
  set buffers {}
  set iterm [$flop findITerm CLK]
  for {set level 0} {$level < 3 && $iterm ne "NULL"} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set iterm [$driver findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } else {
      break
    }
    lappend buffers $driver
  }
  return $buffers
}

# steps names the kinds of swap to try: data (data-path cells), capture
# (the capture flop) and clock (the clock buffers and gates above it).
proc repair_hold_by_swaps {report {hold_target 8.0} {setup_floor 5.0} {max_swaps 400} {steps {data capture clock}}} {
  set setup_before [sta::worst_slack -scene slow -max]
  set hold_before [sta::worst_slack -scene fast -min]
  set setup_floor [expr {max(0.0, min($setup_floor, $setup_before))}]
  set swaps {}
  set tried {}
  while {[llength $swaps] < $max_swaps} {
    # One endpoint a query, since a swap, even one taken back, leaves the
    # other paths of the query stale
    set path ""
    foreach candidate [find_timing_paths -path_delay min -scenes fast -slack_max $hold_target \
                         -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
      if {![dict exists $tried [get_full_name [$candidate pin]]]} {
        set path $candidate
        break
      }
    }
    if {$path eq ""} break
    set end_pin [$path pin]
    set endpoint [get_full_name $end_pin]
    set slack [get_property $path slack]

    # Candidates in order
    set candidates {}
    set start [get_full_name [get_property $path startpoint]]
    set data 0
    foreach pin [lreverse [[$path path] pins]] {
      if {!$data && [get_full_name $pin] ne $start} continue
      set data 1
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] != 1} continue
      set inst [sta::sta_to_db_inst $cell]
      if {"data" in $steps && $inst ne "NULL" && $inst ne "" && [hold_swap_data_cell $inst]} {
        lappend candidates [list $inst slower]
      }
    }
    set capture [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]
    if {$capture ne "NULL" && $capture ne "" && [regexp {^(SDF|DFF)} [[$capture getMaster] getName]]} {
      if {"capture" in $steps} {
        lappend candidates [list $capture faster] [list $capture slower]
      }
      if {"clock" in $steps} {
        foreach buffer [hold_swap_clock_buffers $capture] {
          lappend candidates [list $buffer faster]
        }
      }
    }

    set took 0
    foreach candidate $candidates {
      lassign $candidate inst direction
      set twin [hold_swap_twin $inst $direction]
      if {$twin eq "NULL"} continue
      set old [$inst getMaster]
      set worst [sta::worst_slack -scene fast -min]
      $inst swapMaster $twin
      set after [get_property [lindex [find_timing_paths -path_delay min -scenes fast -to $end_pin] 0] slack]
      if {[sta::worst_slack -scene slow -max] < $setup_floor || $after <= $slack
          || [sta::worst_slack -scene fast -min] < min($worst, $hold_target)} {
        $inst swapMaster $old
        continue
      }
      lappend swaps [format "%s %s %s %s %.1f %.1f" [$inst getName] [$old getName] [$twin getName] $endpoint $slack $after]
      set took 1
      break
    }
    if {!$took} {
      dict set tried $endpoint 1
    }
  }

  set hold_after [sta::worst_slack -scene fast -min]
  set setup_after [sta::worst_slack -scene slow -max]
  set left [llength [find_timing_paths -path_delay min -scenes fast -slack_max $hold_target \
    -group_path_count 2000 -endpoint_path_count 1]]
  set summary [format "hold at FF %.1f ps before, %.1f ps after; setup at SS %.1f ps before, %.1f ps after; %d swaps; %d endpoints under %.1f ps" \
    $hold_before $hold_after $setup_before $setup_after [llength $swaps] $left $hold_target]
  puts "eco: $summary"
  set handle [open $report w]
  puts $handle $summary
  puts $handle "# cell, master before, master after, endpoint, its slack before and after (ps)"
  puts $handle [join $swaps \n]
  close $handle
  return [llength $swaps]
}
