# Stage reports

# Timing summary of a stage
proc report_stage {stage} {
  global reports
  set handle [open $reports/${stage}_summary.txt w]
  foreach {corner kind} {slow max fast min} {
    set worst [sta::worst_slack -scene $corner -$kind]
    set total [sta::total_negative_slack -scene $corner -$kind]
    puts $handle [format "%-6s %-5s worst slack %9.1f ps  total negative slack %11.1f ps" $corner $kind $worst $total]
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
  set cell_area 0.0
  set macro_area 0.0
  set cell_count 0
  set slvt_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_count
      }
    }
  }
  puts $handle [format "cells %d  cell area %.1f um2  macro area %.1f um2  core %.1f um2  utilization %.1f%%" \
    $cell_count $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $handle [format "SLVT cells %d, %.1f%% of cells (at most %.0f%%)" $slvt_count \
    [expr {100.0 * $slvt_count / $cell_count}] [expr {100.0 * $::slvt_share_limit}]]
  close $handle
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_setup.txt
  report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/${stage}_hold.txt
}

# Registers whose plain name matches a regular expression
proc registers_matching {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [string map {\\ {}} [get_full_name $cell]]]} {
      lappend found $cell
    }
  }
  return $found
}

# Worst setup path between two sets of pins or cells
proc report_named_path {file title args} {
  set paths [find_timing_paths -path_delay max -scenes slow {*}$args]
  set handle [open $file a]
  if {[llength $paths] == 0} {
    puts $handle "$title: no path"
  } else {
    set path [lindex $paths 0]
    puts $handle [format "%s: slack %.1f ps at %s" $title [sta::time_sta_ui [$path slack]] \
      [get_full_name [$path pin]]]
  }
  close $handle
  report_checks -path_delay max -scenes slow {*}$args -fields {slew cap fanout} -digits 1 >> $file
}

# The named paths of the timing budget
proc report_budget_paths {paths} {
  file delete $paths
  report_named_path $paths "merge, row SRAM read data to the write-back register" \
    -through [get_pins u_scoreboard.g_bank*.u_bank.u_row_ram.*u_macro/rd_out*] \
    -to [registers_matching {g_bank\[\d\]\.u_bank\.wb_bitmap_q}]
  report_named_path $paths "merge, row SRAM read data to any endpoint, the full detect among them" \
    -through [get_pins u_scoreboard.g_bank*.u_bank.u_row_ram.*u_macro/rd_out*]
  set bank_count [llength [get_cells u_scoreboard.g_bank*.u_bank.u_row_ram.*u_macro]]
  set far_banks {}
  for {set bank [expr {($bank_count + 1) / 2}]} {$bank < $bank_count} {incr bank} {
    lappend far_banks $bank
  }
  report_named_path $paths "crossbar far leg, ingress register to a far bank queue" \
    -from [registers_matching {u_scoreboard\.g_ingress\[\d\]\.}] \
    -to [registers_matching "u_crossbar\\.g_bank\\\[([join $far_banks |])\\\]\\."]
  report_named_path $paths "row full to the tile SRAM" \
    -from [registers_matching {u_scoreboard\.g_bank\[\d\]\.}] \
    -to [get_pins u_scoreboard.u_tile.u_count_ram*.*u_macro/*_in*]
}
