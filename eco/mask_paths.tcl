# Worst paths of the failed-peer mask into each bank, and of its hold wire
proc report_mask_paths {handle} {
  set mask_flops [get_cells -quiet u_regs.g_mask*.mask_q*]
  for {set bank 0} {$bank < 6} {incr bank} {
    set bank_pins {}
    foreach pin [get_pins u_scoreboard.g_bank*/D] {
      if {[string match "u_scoreboard.g_bank\\\[$bank\\\]*" [string map {\\ {}} [get_full_name $pin]]]} {
        lappend bank_pins $pin
      }
    }
    foreach {corner kind} {slow max fast min} {
      set paths [find_timing_paths -path_delay $kind -scenes $corner -from $mask_flops -to $bank_pins]
      set text "no path"
      if {[llength $paths] > 0} {
        set path [lindex $paths 0]
        set text [format "slack %7.1f ps at %s" [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
      }
      puts $handle "mask register to bank $bank, $corner $kind: $text"
    }
  }
  foreach {title from to} {
    "hold wire to the bank hold flops" u_regs.mask_hold_q* u_scoreboard.g_bank*.u_bank.hold_q*
  } {
    foreach {corner kind} {slow max fast min} {
      if {[catch {find_timing_paths -path_delay $kind -scenes $corner -from [get_cells $from] -to [get_cells $to]} paths]} {
        puts $handle "$title: $paths"
      } elseif {[llength $paths] > 0} {
        puts $handle [format "%s, %s %s: slack %.1f ps" $title $corner $kind [sta::time_sta_ui [[lindex $paths 0] slack]]]
      }
    }
  }
}
