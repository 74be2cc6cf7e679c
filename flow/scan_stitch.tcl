# Scan chains stitched by location, each within one clock domain
# A chain runs from its scan_in pin on the west edge to its scan_out pin on
# the east edge. The kit's scan flop has only QN, so every stage inverts.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Clock gate or clock port that drives a clock pin directly. Before the
# tree is built, flops of one gated branch share the gate's output net.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return [[$candidate getInst] getName]
    }
  }
  return [$net getName]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Flops by clock domain; a synchronizer's first stage travels with its
# second stage, so no chain ends on a first stage.
set flops {}
set second_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [plain_name $inst]
  dict set flops $name $inst
  if {[regexp {^(.*\.)stage2_q(\[\d+\])?\$} $name -> prefix bit]} {
    dict set second_stages "${prefix}stage1_q$bit" $inst
  }
}

set units {}
set domain_size {}
dict for {name inst} $flops {
  if {[regexp {^(.*\.)stage2_q(\[\d+\])?\$} $name]} continue
  set members [list $inst]
  if {[regexp {^(.*\.stage1_q(\[\d+\])?)\$} $name -> key]} {
    if {![dict exists $second_stages $key]} {
      error "scan: no second stage for synchronizer flop $name"
    }
    lappend members [dict get $second_stages $key]
  }
  set domain [clock_source [$inst findITerm CLK]]
  if {$domain eq ""} {
    error "scan: no clock port reaches $name"
  }
  lassign [$inst getLocation] x y
  dict lappend units $domain [list $x $y $members [clock_branch [$inst findITerm CLK]]]
  dict incr domain_size $domain [llength $members]
}

# Chains per domain, one at a time to the domain with the longest chains
set chains_per_domain {}
dict for {domain size} $domain_size {
  dict set chains_per_domain $domain 1
}
for {set spare [expr {$scan_chain_count - [dict size $domain_size]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0
  dict for {domain size} $domain_size {
    set length [expr {double($size) / [dict get $chains_per_domain $domain]}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_per_domain $longest
}

# Each domain in horizontal bands of equal flop count, west to east in a band
set chains {}
dict for {domain domain_units} $units {
  set count [dict get $chains_per_domain $domain]
  set target [expr {double([dict get $domain_size $domain]) / $count}]
  set band {}
  set band_size 0
  set done 0
  foreach unit [lsort -real -index 1 $domain_units] {
    lappend band $unit
    incr band_size [llength [lindex $unit 2]]
    if {$band_size >= round($target * ($done + 1)) && $done < $count - 1} {
      lappend chains [list $domain $band]
      set band {}
      incr done
    }
  }
  if {[llength $band] > 0} {
    lappend chains [list $domain $band]
  }
}
if {[llength $chains] != $scan_chain_count} {
  error "scan: [llength $chains] chains built, $scan_chain_count wanted"
}

# Chains in order of height, matched to the pins in order of height
proc pin_height {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  return [[lindex [$bterm getBPins] 0] getBBox]
}
set ordered {}
foreach chain $chains {
  set total 0.0
  foreach unit [lindex $chain 1] {
    set total [expr {$total + [lindex $unit 1]}]
  }
  lappend ordered [list [expr {$total / [llength [lindex $chain 1]]}] $chain]
}
set ordered [lsort -real -index 0 $ordered]
set inputs {}
set outputs {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  lappend inputs [list [[pin_height "scan_in\[$index\]"] yMin] "scan_in\[$index\]"]
  lappend outputs [list [[pin_height "scan_out\[$index\]"] yMin] "scan_out\[$index\]"]
}
set inputs [lsort -integer -index 0 $inputs]
set outputs [lsort -integer -index 0 $outputs]

# Output net of a flop, created when the flop drives nothing
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_qn"]
    $iterm connect $net
  }
  return $net
}

# The constant that drove a scan_out port before stitching, a tie cell or a
# buffer of one, goes with its net once the port has left it. A buffer left
# behind would keep a net of the port's name, which a written netlist joins
# to the port as a second driver.
proc release_constant {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    return
  }
  set driver [lindex [$net getITerms] 0]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![$driver isOutputSignal] || !([string match TIE* $master] || [string match BUF* $master])} {
    return
  }
  set upstream "NULL"
  if {[string match BUF* $master]} {
    set upstream [[$inst findITerm A] getNet]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  release_constant $upstream
}

# Stitch and record
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain NUMBER CLOCK SCAN_IN SCAN_OUT LENGTH, then a line a flop from scan_in on:"
puts $chain_file "# position, name, inversions (mod 2) between scan_in and the stored value."
puts $chain_file "# scan_out shows the last flop inverted, so a bit gains LENGTH inversions."
foreach entry $ordered input $inputs output $outputs {
  lassign [lindex $entry 1] domain band
  set input_name [lindex $input 1]
  set output_name [lindex $output 1]
  set input_term [$block findBTerm $input_name]
  set previous [$input_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $input_name]
    $input_term connect $previous
  }
  # Flops of one clock branch stay together, branches west to east by
  # their mean position. A shift path between a gated and a free branch
  # meets their skew, and once cost about 3,600 of the 6,200 hold buffers
  # when the chain went strictly west to east.
  set branches {}
  foreach unit $band {
    dict lappend branches [lindex $unit 3] $unit
  }
  set branch_order {}
  dict for {branch members} $branches {
    set total 0.0
    foreach unit $members {
      set total [expr {$total + [lindex $unit 0]}]
    }
    lappend branch_order [list [expr {$total / [llength $members]}] $members]
  }
  set order {}
  foreach entry [lsort -real -index 0 $branch_order] {
    foreach unit [lsort -real -index 0 [lindex $entry 1]] {
      lappend order {*}[lindex $unit 2]
    }
  }
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
  }
  set output_term [$block findBTerm $output_name]
  set tied [$output_term getNet]
  $output_term disconnect
  release_constant $tied
  $output_term connect $previous
  puts $chain_file "chain [string range $input_name 8 end-1] $domain $input_name $output_name [llength $order]"
  set position 0
  foreach inst $order {
    puts $chain_file "$position [plain_name $inst] [expr {$position % 2}]"
    incr position
  }
}
close $chain_file
puts "scan: [llength $ordered] chains stitched"
