# Proof of the edit, sourced by eco/implement.tcl after eco/edit.tcl
# The cone comparison simulates 4,096 random patterns. A change that shows
# only where a wide compare matches escapes it: the register block's read
# error moves only for words 0x011 and 0x012 of a 10-bit word number, and a
# slot's busy flag changes only where a 6-bit post slot equals a 6-bit done
# slot that itself selects that flag, about one pattern in 4,096 or fewer.
# The first ECO build kept 65 such registers wrong. So every endpoint is
# also proved: its database cone and its synthesis cone are written as two
# combinational models over the same leaves, and Yosys proves each pair
# with equiv_simple. An endpoint left unproved gets a copy of its whole
# synthesis cone that reuses only structurally equal nets, and the proof
# runs again; an endpoint still unproved stops the stage.

# Truth table of a cell class over its input pins, as BLIF rows of the
# on-set, from the simulation model run on one-bit values
proc truth_rows {class pin_names} {
  global truth_cache
  set key "$class|$pin_names"
  if {[info exists truth_cache($key)]} {
    return $truth_cache($key)
  }
  set saved $::sim_all
  set ::sim_all 1
  set rows {}
  set count [llength $pin_names]
  for {set value 0} {$value < (1 << $count)} {incr value} {
    set pins {}
    set row ""
    for {set index 0} {$index < $count} {incr index} {
      set bit [expr {($value >> ($count - 1 - $index)) & 1}]
      dict set pins [lindex $pin_names $index] $bit
      append row $bit
    }
    if {[catch {sim_gate $class $pins} result]} {
      set ::sim_all $saved
      error $result
    }
    if {$result & 1} {
      lappend rows "$row 1"
    }
  }
  set ::sim_all $saved
  return [set truth_cache($key) $rows]
}

proc prove_input {leaf} {
  global prove_inputs
  if {![dict exists $prove_inputs $leaf]} {
    dict set prove_inputs $leaf "i[dict size $prove_inputs]"
  }
  return [dict get $prove_inputs $leaf]
}

# Signal of a leaf: a constant or a shared input
proc prove_leaf {handle prefix leaf} {
  global prove_const
  if {$leaf in {C0 C1}} {
    set name ${prefix}_$leaf
    if {![info exists prove_const($name)]} {
      set prove_const($name) 1
      puts $handle ".names $name"
      if {$leaf eq "C1"} {
        puts $handle "1"
      }
    }
    return $name
  }
  return [prove_input $leaf]
}

# Synthesis cone, as BLIF, with an iterative walk
proc prove_synth_net {handle net} {
  global prove_syn syn_driver syn_cell syn_pins
  set stack [list $net]
  while {[llength $stack] > 0} {
    set current [lindex $stack end]
    if {[info exists prove_syn($current)]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    set leaf [synth_leaf $current]
    if {$leaf ne ""} {
      set prove_syn($current) [prove_leaf $handle g $leaf]
      set stack [lrange $stack 0 end-1]
      continue
    }
    lassign $syn_driver($current) cell output
    set waiting 0
    set inputs {}
    foreach {pin input} $syn_pins($cell) {
      if {$pin eq $output} continue
      if {![info exists prove_syn($input)]} {
        lappend stack $input
        set waiting 1
      }
      lappend inputs $pin $input
    }
    if {$waiting} continue
    set stack [lrange $stack 0 end-1]
    set class [cell_class $syn_cell($cell)]
    if {[is_buffer_class $class]} {
      set prove_syn($current) $prove_syn([lindex $inputs 1])
      continue
    }
    set name "g[array size prove_syn]"
    set pin_names [lsort [dict keys $inputs]]
    puts $handle ".names [join [lmap pin $pin_names {set prove_syn([dict get $inputs $pin])}] { }] $name"
    foreach row [truth_rows $class $pin_names] {
      puts $handle $row
    }
    set prove_syn($current) $name
  }
  return $prove_syn($net)
}

# Database cone, as BLIF
proc prove_db_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
    lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
  }
  return $inputs
}

proc prove_db_net {handle net} {
  global prove_db
  set stack [list $net]
  while {[llength $stack] > 0} {
    set current [lindex $stack end]
    if {$current eq "NULL"} {
      set prove_db(NULL) [prove_leaf $handle d U|open]
      set stack [lrange $stack 0 end-1]
      continue
    }
    set key [$current getId]
    if {[info exists prove_db($key)]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    set leaf [db_leaf $current]
    if {$leaf ne ""} {
      set prove_db($key) [prove_leaf $handle d $leaf]
      set stack [lrange $stack 0 end-1]
      continue
    }
    set inst [[db_driver $current] getInst]
    set inputs [prove_db_inputs $inst]
    set waiting 0
    foreach {pin input} $inputs {
      set input_key [expr {$input eq "NULL" ? "NULL" : [$input getId]}]
      if {![info exists prove_db($input_key)]} {
        lappend stack $input
        set waiting 1
      }
    }
    if {$waiting} continue
    set stack [lrange $stack 0 end-1]
    set class [cell_class [[$inst getMaster] getName]]
    set signals {}
    foreach {pin input} $inputs {
      dict set signals $pin $prove_db([expr {$input eq "NULL" ? "NULL" : [$input getId]}])
    }
    if {[is_buffer_class $class]} {
      set prove_db($key) [lindex [dict values $signals] 0]
      continue
    }
    set name "d$key"
    set pin_names [lsort [dict keys $signals]]
    puts $handle ".names [join [lmap pin $pin_names {dict get $signals $pin}] { }] $name"
    foreach row [truth_rows $class $pin_names] {
      puts $handle $row
    }
    set prove_db($key) $name
  }
  return $prove_db([expr {$net eq "NULL" ? "NULL" : [$net getId]}])
}

# Pairs: {label database-net synthesis-net}. Returns the labels that Yosys
# left unproved.
proc prove_pairs {pairs folder} {
  global prove_inputs prove_syn prove_db prove_const
  file mkdir $folder
  set prove_inputs {}
  array unset prove_syn
  array unset prove_db
  array unset prove_const

  set gold_body [open $folder/gold.body w]
  set gate_body [open $folder/gate.body w]
  set outputs {}
  set index 0
  foreach pair $pairs {
    lassign $pair label db_net synth_net
    set output "o$index"
    lappend outputs $output
    dict set ::prove_labels $output $label
    puts $gold_body ".names [prove_synth_net $gold_body $synth_net] $output\n1 1"
    puts $gate_body ".names [prove_db_net $gate_body $db_net] $output\n1 1"
    incr index
  }
  close $gold_body
  close $gate_body

  foreach model {gold gate} {
    set handle [open $folder/$model.blif w]
    puts $handle ".model $model"
    foreach input [dict values $prove_inputs] {
      puts $handle ".inputs $input"
    }
    foreach output $outputs {
      puts $handle ".outputs $output"
    }
    set body [open $folder/$model.body r]
    fcopy $body $handle
    close $body
    puts $handle ".end"
    close $handle
    file delete $folder/$model.body
  }
  set handle [open $folder/inputs.txt w]
  dict for {leaf input} $prove_inputs {
    puts $handle "$input $leaf"
  }
  close $handle

  set handle [open $folder/prove.ys w]
  puts $handle "read_blif $folder/gold.blif"
  puts $handle "read_blif $folder/gate.blif"
  puts $handle "equiv_make gold gate equiv"
  puts $handle "hierarchy -top equiv"
  puts $handle "equiv_simple"
  puts $handle "equiv_status"
  close $handle
  set start [clock seconds]
  if {[catch {exec yosys -q -l $folder/prove.log -s $folder/prove.ys} message]} {
    if {![file exists $folder/prove.log] || ![regexp {Found \d+ \$equiv cells} [read [set h [open $folder/prove.log r]]][close $h]]} {
      error "eco: the proof of the edit did not run: $message"
    }
  }
  set handle [open $folder/prove.log r]
  set log [read $handle]
  close $handle
  if {![regexp {Found (\d+) \$equiv cells in equiv:} $log -> found]} {
    error "eco: the proof log has no equiv_status summary"
  }
  if {$found != [llength $pairs]} {
    error "eco: the proof made $found \$equiv cells for [llength $pairs] endpoints"
  }
  set unproved {}
  if {[regexp {Of those cells (\d+) are proven and (\d+) are unproven} $log -> proven open]} {
    foreach line [split $log \n] {
      if {[regexp {Unproven \$equiv \S+: \\(o\d+)\S* \\(o\d+)\S*} $line -> gold gate]} {
        lappend unproved [dict get $::prove_labels $gold]
      }
    }
    if {[llength $unproved] != $open} {
      error "eco: the proof log names [llength $unproved] unproved endpoints of $open"
    }
  } elseif {![regexp {Equivalence successfully proven!} $log]} {
    error "eco: the proof log has neither a count of unproved cells nor a success line"
  }
  puts "eco: proof of [llength $pairs] endpoints in [expr {[clock seconds] - $start}] s, [llength $unproved] unproved"
  return $unproved
}

# Database net for a synthesis net from structurally equal nets only
proc realize_strict {net place} {
  global realized_strict syn_driver syn_cell syn_pins nets_by_id hold_key hold_flops
  set key "$net|$place"
  if {[info exists realized_strict($key)]} {
    return $realized_strict($key)
  }
  set leaf [synth_leaf $net]
  if {$leaf eq "F|$hold_key"} {
    set bank [expr {[dict exists $hold_flops $place] ? $place : "bank0"}]
    return [set realized_strict($key) [[[dict get $hold_flops $bank] findITerm QN] getNet]]
  }
  set id [synth_id $net]
  if {[info exists nets_by_id($id)]} {
    lassign [place_xy $place] x y
    set best ""
    set best_distance 1e9
    foreach candidate $nets_by_id($id) {
      lassign [net_xy $candidate] net_x net_y
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    return [set realized_strict($key) $best]
  }
  if {$leaf ne ""} {
    error "eco: no database net for $leaf"
  }
  lassign $syn_driver($net) cell output
  set class [cell_class $syn_cell($cell)]
  if {[is_buffer_class $class]} {
    foreach {pin input} $syn_pins($cell) {
      if {$pin ne $output} {
        return [set realized_strict($key) [realize_strict $input $place]]
      }
    }
  }
  set inst [new_cell $syn_cell($cell) "" $place]
  set result [new_net]
  [$inst findITerm $output] connect $result
  set realized_strict($key) $result
  foreach {pin input} $syn_pins($cell) {
    if {$pin eq $output} continue
    [$inst findITerm $pin] connect [realize_strict $input $place]
  }
  return $result
}

# Every endpoint and the D or ENA of every new register and clock gate
proc proof_endpoints {} {
  global endpoints new_flops new_gates syn_pins
  set list {}
  foreach endpoint $endpoints {
    lassign $endpoint term net place
    if {[endpoint_name $term] in $::kept_endpoints} continue
    lappend list $endpoint
  }
  foreach entry [concat $new_flops $new_gates] {
    lassign $entry inst cell
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "ENA" : "D"}]
    lappend list [list [$inst findITerm $pin] [dict get $syn_pins($cell) $pin] [dict get $::eco_cells [$inst getName]]]
  }
  return $list
}

proc prove_edit {folder} {
  global proof_copies proof_unproved
  set proof_copies {}
  for {set round 0} {$round < 2} {incr round} {
    set list [proof_endpoints]
    set pairs {}
    set by_label {}
    foreach endpoint $list {
      lassign $endpoint term net place
      set label [endpoint_name $term]
      lappend pairs [list $label [$term getNet] $net]
      dict set by_label $label $endpoint
    }
    set unproved [prove_pairs $pairs $folder/round$round]
    set proof_unproved $unproved
    set handle [open $folder/round$round/unproved.txt w]
    puts $handle [join $unproved \n]
    close $handle
    if {[llength $unproved] == 0} break
    puts "eco: proof round $round, unproved: [lrange $unproved 0 19][expr {[llength $unproved] > 20 ? " ..." : ""}]"
    index_database
    array unset ::realized_strict
    foreach label $unproved {
      lassign [dict get $by_label $label] term net place
      connect_term $term [realize_strict $net $place]
      lappend proof_copies $label
    }
    sweep_dead
  }
  if {[llength $proof_unproved] > 0} {
    error "eco: [llength $proof_unproved] endpoints unproved after the cone copies"
  }
}
