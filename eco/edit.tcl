# Edit steps of the failed-peer mask ECO, sourced by eco/implement.tcl

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc cell_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
  return $area
}

# Room corners in database units, kept apart from the blockage, which goes
# at placement
proc room_box {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Rooms
# The floorplan and global placement stages kept them as hard blockages of
# a known size: one 10 um wide beside the register block, one 5 um wide in
# each bank channel.
proc find_rooms {} {
  global block rooms eco_bank_room_width eco_bank_room_um2 eco_register_room_width eco_register_room_um2
  set rooms {}
  set bank_height [expr {round(ceil($eco_bank_room_um2 / $eco_bank_room_width / 0.27)) * 0.27}]
  set register_height [expr {round(ceil($eco_register_room_um2 / $eco_register_room_width / 0.27)) * 0.27}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set width [microns [$box getDX]]
    set height [microns [$box getDY]]
    set centre [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {abs($width - $eco_register_room_width) < 0.01 && abs($height - $register_height) < 0.01} {
      dict set rooms register [list $blockage [room_box $box] $centre]
    } elseif {abs($width - $eco_bank_room_width) < 0.01 && abs($height - $bank_height) < 0.01} {
      set best ""
      set best_distance 1e9
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {![regexp {g_bank\\\[(\d+)\\\]\.u_bank\.u_row_ram} [$inst getName] -> bank]} continue
        set ram [$inst getBBox]
        set distance [expr {hypot([microns [expr {([$ram xMin] + [$ram xMax]) / 2}]] - [lindex $centre 0], \
          [microns [expr {([$ram yMin] + [$ram yMax]) / 2}]] - [lindex $centre 1])}]
        if {$distance < $best_distance} {
          set best $bank
          set best_distance $distance
        }
      }
      dict set rooms bank$best [list $blockage [room_box $box] $centre]
    }
  }
  if {[dict size $rooms] != 7} {
    error "eco: [dict size $rooms] rooms found, 7 expected: [dict keys $rooms]"
  }
}

proc place_xy {place} {
  global rooms
  if {[dict exists $rooms $place]} {
    return [lindex [dict get $rooms $place] 2]
  }
  return [lrange $place 1 2]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Cells that feed an endpoint go to the room of its bank, or to the nearest
# room within room_reach. Elsewhere they stand beside the endpoint.
set room_reach 30.0
proc home_of {name {inst ""}} {
  global rooms room_reach
  if {[regexp {u_scoreboard\.g_bank\[(\d+)\]\.u_bank\.} $name -> bank]} {
    return bank$bank
  }
  if {$inst eq ""} {
    return register
  }
  lassign [inst_xy $inst] x y
  set best ""
  set best_distance 1e9
  dict for {room entry} $rooms {
    lassign [lindex $entry 2] room_x room_y
    set distance [expr {hypot($x - $room_x, $y - $room_y)}]
    if {$distance < $best_distance} {
      set best $room
      set best_distance $distance
    }
  }
  if {$best_distance <= $room_reach} {
    return $best
  }
  return [list at $x $y]
}

# Endpoints: flop data pins, clock gate enables, macro inputs and output
# ports other than the scan outputs
proc compare_endpoints {} {
  global block db syn_cell syn_pins syn_outputs changed_endpoints kept_endpoints new_cells endpoints keep_pattern
  set db_registers {}
  set db_cells {}
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    dict set db_cells $name $inst
    if {[is_flop_class [cell_class [[$inst getMaster] getName]]]} {
      dict set db_registers [register_key $name] $inst
    }
  }
  set endpoints {}
  set new_cells {}
  foreach cell [lsort [array names syn_cell]] {
    set master $syn_cell($cell)
    set class [cell_class $master]
    if {[is_flop_class $class]} {
      set pins D
      set key [register_key $cell]
      set inst [expr {[dict exists $db_registers $key] ? [dict get $db_registers $key] : ""}]
    } elseif {$class eq "ICG"} {
      set pins ENA
      set inst [expr {[dict exists $db_cells $cell] ? [dict get $db_cells $cell] : ""}]
    } elseif {[string match fakeram* $master]} {
      set pins {}
      foreach {pin net} $syn_pins($cell) {
        if {$pin ne "clk" && [[[$db findMaster $master] findMTerm $pin] getIoType] eq "INPUT"} {
          lappend pins $pin
        }
      }
      set inst [dict get $db_cells $cell]
    } else {
      continue
    }
    if {$inst eq ""} {
      lappend new_cells $cell
      continue
    }
    foreach pin $pins {
      lappend endpoints [list [$inst findITerm $pin] [dict get $syn_pins($cell) $pin] [home_of $cell $inst]]
    }
  }
  foreach port $syn_outputs {
    if {[string match scan_out* $port]} continue
    lappend endpoints [list [$block findBTerm $port] $port register]
  }
  set changed_endpoints {}
  set kept_endpoints {}
  foreach endpoint $endpoints {
    lassign $endpoint term net
    if {[same_function [$term getNet] $net]} continue
    set name [endpoint_name $term]
    if {$keep_pattern ne "" && [regexp $keep_pattern $name]} {
      lappend kept_endpoints $name
      continue
    }
    lappend changed_endpoints $endpoint
  }
}

proc endpoint_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [plain [$term getName]]
  }
  return "[plain [[$term getInst] getName]]/[[$term getMTerm] getName]"
}

# New cells and nets
set eco_cells {}
set eco_count 0
proc new_net {} {
  global block eco_count
  incr eco_count
  return [odb::dbNet_create $block eco_net_$eco_count]
}

proc new_cell {master_name name place} {
  global block db eco_cells eco_count
  if {$name eq ""} {
    incr eco_count
    set name eco_cell_$eco_count
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict set eco_cells [$inst getName] $place
  return $inst
}

# New registers and clock gates keep their synthesis names. The bank hold
# flop, which synthesis merged into one, is built once per bank.
proc create_new_registers {} {
  global new_cells syn_cell syn_pins hold_key hold_flops new_flops new_gates block
  set hold_key ""
  set hold_flops {}
  set new_flops {}
  set new_gates {}
  set bank_count [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {u_row_ram.*u_macro$}]]
  foreach cell $new_cells {
    set class [cell_class $syn_cell($cell)]
    if {$class eq "ICG"} {
      # Each mask clock gate drives 16 flops with no tree below it. On the
      # ICGx2 of synthesis their clock pins saw up to 80.3 ps of slew at SS
      # in the first ECO build, over the 60 ps leaf bound; the SS table of
      # ICGx5 gives about 40 ps at that load (some 10 fF).
      set inst [new_cell [regsub {^ICGx[0-9p]+_} $syn_cell($cell) ICGx5_] [db_name $cell] register]
      [$inst findITerm GCLK] connect [new_net]
      lappend new_gates [list $inst $cell]
      continue
    }
    if {![is_flop_class $class]} {
      error "eco: new cell $cell of class $class is neither flop nor clock gate"
    }
    regexp {x(\d+)_ASAP7_75t_(\w+)$} $syn_cell($cell) -> drive flavour
    set master SDFHx${drive}_ASAP7_75t_$flavour
    if {[regexp {^u_scoreboard\.g_bank\[\d+\]\.u_bank\.hold_q} $cell]} {
      set hold_key [register_key $cell]
      for {set bank 0} {$bank < $bank_count} {incr bank} {
        set name [regsub {g_bank\[\d+\]} $cell "g_bank\[$bank\]"]
        set inst [new_cell $master [db_name $name] bank$bank]
        dict set ::leaf_alias [register_key $name] [register_key $cell]
        [$inst findITerm QN] connect [new_net]
        dict set hold_flops bank$bank $inst
        lappend new_flops [list $inst $cell]
      }
      continue
    }
    set inst [new_cell $master [db_name $cell] [home_of $cell]]
    [$inst findITerm QN] connect [new_net]
    lappend new_flops [list $inst $cell]
  }
  if {$hold_key eq ""} {
    error "eco: no bank hold flop in the synthesis netlist"
  }
  foreach cell $new_cells {
    if {[cell_class $syn_cell($cell)] eq "ICG"} {
      dict set ::new_leaves "G|$cell" 1
    } else {
      dict set ::new_leaves "F|[register_key $cell]" 1
    }
  }
}

# Database nets by cone number, for reuse
proc index_database {} {
  global block nets_by_id
  array unset nets_by_id
  forget_database_cones
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[db_driver $net] eq "NULL" && [llength [$net getBTerms]] == 0} continue
    lappend nets_by_id([db_id $net]) $net
  }
}

proc net_xy {net} {
  set driver [db_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[$inst getPlacementStatus] ne "NONE"} {
      return [inst_xy $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]]]
  }
  return {0 0}
}

# Database net that computes a synthesis net near a place: an existing net
# of the same cone where there is one, else new gates copied from the
# synthesis netlist
proc realize {net place} {
  global realized syn_driver syn_cell syn_pins nets_by_id hold_key hold_flops
  set key "$net|$place"
  if {[info exists realized($key)]} {
    return $realized($key)
  }
  set leaf [synth_leaf $net]
  if {$leaf eq "F|$hold_key"} {
    set bank [expr {[dict exists $hold_flops $place] ? $place : "bank0"}]
    return [set realized($key) [[[dict get $hold_flops $bank] findITerm QN] getNet]]
  }
  set id [synth_id $net]
  set candidates {}
  if {[info exists nets_by_id($id)]} {
    set candidates $nets_by_id($id)
  } elseif {$leaf eq ""} {
    set candidates [nets_with_function [synth_sim $net] [synth_leaves $net]]
  }
  if {[llength $candidates] > 0} {
    lassign [place_xy $place] x y
    set best ""
    set best_distance 1e9
    foreach candidate $candidates {
      lassign [net_xy $candidate] net_x net_y
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    return [set realized($key) $best]
  }
  if {$leaf ne ""} {
    error "eco: no database net for $leaf"
  }
  lassign $syn_driver($net) cell output
  set class [cell_class $syn_cell($cell)]
  if {[is_buffer_class $class]} {
    foreach {pin input} $syn_pins($cell) {
      if {$pin ne $output} {
        return [set realized($key) [realize $input $place]]
      }
    }
  }
  set inst [new_cell $syn_cell($cell) "" $place]
  set result [new_net]
  [$inst findITerm $output] connect $result
  set realized($key) $result
  foreach {pin input} $syn_pins($cell) {
    if {$pin eq $output} continue
    [$inst findITerm $pin] connect [realize $input $place]
  }
  return $result
}

proc connect_term {term net} {
  global loosened
  set old [$term getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    lappend loosened $old
  }
  $term disconnect
  $term connect $net
}

# Frontier of the change: the first changed nets, walking from the
# registers, whose value with the new registers at reset is an existing
# net. Loads of that net whose own value is gone from the patched netlist
# move to the new net; the rest keep the old one.
proc patch_changed_endpoints {} {
  global substitutions changed_endpoints new_flops new_gates syn_pins syn_driver syn_cell loosened eco_function frontier
  set loosened {}
  set substitutions {}
  index_database
  index_signatures
  array unset eco_function
  foreach net [array names syn_driver] {
    set eco_function([synth_sim $net]|[synth_leaves $net]) 1
  }
  array unset frontier
  foreach endpoint $changed_endpoints {
    find_frontier [lindex $endpoint 1]
  }
  set moved 0
  foreach net [array names frontier] {
    foreach old $frontier($net) {
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} continue

        # Scan pins have no net in the synthesis netlist, and the chains stay
        if {[[$iterm getMTerm] getName] in {SI SE}} continue
        set load [$iterm getInst]
        set class [cell_class [[$load getMaster] getName]]
        if {[is_buffer_class $class]} continue
        if {[[$load getMaster] isBlock] || [is_flop_class $class] || $class eq "ICG"} {
          set keep [same_function $old [endpoint_net $iterm]]
        } else {
          set output [db_output $load]
          set keep [info exists eco_function([db_sim $output]|[db_leaves $output])]
        }
        if {$keep} continue
        lappend substitutions [list $iterm $net [home_of [$load getName] $load]]
      }
    }
  }
  foreach substitution $substitutions {
    lassign $substitution term net place
    connect_term $term [realize $net $place]
    incr moved
  }
  foreach entry [concat $new_flops $new_gates] {
    lassign $entry inst cell
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "ENA" : "D"}]
    [$inst findITerm $pin] connect [realize [dict get $syn_pins($cell) $pin] [dict get $::eco_cells [$inst getName]]]
  }
  puts "eco: [array size frontier] nets on the frontier of the change, $moved pins moved to them"
}

proc db_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Synthesis net at the same pin of an endpoint
proc endpoint_net {iterm} {
  global syn_pins
  set cell [plain [[$iterm getInst] getName]]
  set pin [[$iterm getMTerm] getName]
  if {[info exists syn_pins($cell)] && [dict exists $syn_pins($cell) $pin]} {
    return [dict get $syn_pins($cell) $pin]
  }
  foreach name [array names syn_pins [string map {[ \\[ ] \\] * \\* ? \\?} [register_key $cell]]*] {
    if {[dict exists $syn_pins($name) $pin]} {
      return [dict get $syn_pins($name) $pin]
    }
  }
  return "1'h0"
}

# Returns 1 when the net or a net below it is on the frontier
proc find_frontier {net} {
  global frontier_seen frontier syn_driver syn_pins syn_cell nets_by_id
  if {[info exists frontier_seen($net)]} {
    return $frontier_seen($net)
  }
  set frontier_seen($net) 0
  if {[synth_leaf $net] ne ""} {
    return 0
  }
  if {[info exists nets_by_id([synth_id $net])]
      || [llength [nets_with_function [synth_sim $net] [synth_leaves $net]]] > 0} {
    return 0
  }
  lassign $syn_driver($net) cell output
  set below 0
  foreach {pin input} $syn_pins($cell) {
    if {$pin eq $output} continue
    if {[find_frontier $input]} {
      set below 1
    }
  }
  if {$below} {
    return [set frontier_seen($net) 1]
  }
  set old_leaves {}
  foreach leaf [synth_leaves $net] {
    if {![dict exists $::new_leaves $leaf]} {
      lappend old_leaves $leaf
    }
  }
  set old [nets_with_function [synth_sim_old $net] $old_leaves]
  if {[llength $old] == 0} {
    return 0
  }
  set frontier($net) $old
  return [set frontier_seen($net) 1]
}

# Gates whose outputs no longer reach anything
set removed_cells {}
proc sweep_dead {} {
  global loosened removed_cells
  global block
  set nets [lsort -unique [lmap net $loosened {$net getName}]]
  set loosened {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} continue
    set driver [db_driver $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    set class [cell_class [[$inst getMaster] getName]]
    if {[[$inst getMaster] isBlock] || [is_flop_class $class] || $class eq "ICG"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ni $nets} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    set name [$inst getName]
    if {[dict exists $::eco_cells $name]} {
      dict unset ::eco_cells $name
    } else {
      lappend removed_cells [list $name [[$inst getMaster] getName]]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Every endpoint of the synthesis netlist against the edited database. An
# endpoint that still differs gets a copy of its whole cone.
proc verify_endpoints {} {
  global endpoints new_flops new_gates syn_pins verify_misses fallback_count
  set fallback_count 0
  for {set round 0} {$round < 2} {incr round} {
    index_database
    index_signatures
    set misses {}
    foreach endpoint $endpoints {
      lassign $endpoint term net place
      if {[endpoint_name $term] in $::kept_endpoints} continue
      if {![same_function [$term getNet] $net]} {
        lappend misses $endpoint
      }
    }
    foreach entry [concat $new_flops $new_gates] {
      lassign $entry inst cell
      set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "ENA" : "D"}]
      if {![same_function [[$inst findITerm $pin] getNet] [dict get $syn_pins($cell) $pin]]} {
        lappend misses [list [$inst findITerm $pin] [dict get $syn_pins($cell) $pin] [dict get $::eco_cells [$inst getName]]]
      }
    }
    puts "eco: check $round, [llength $misses] endpoints differ from the synthesis netlist"
    set verify_misses [llength $misses]
    if {[llength $misses] == 0} break
    array unset ::realized
    foreach miss $misses {
      lassign $miss term net place
      connect_term $term [realize $net $place]
      incr fallback_count
    }
    sweep_dead
  }
  if {$verify_misses > 0} {
    error "eco: $verify_misses endpoints still differ after the copies"
  }
}

# Broadcast from the register room: one driver there, and a repeater in
# each bank room of a row but the last, which drives the next room and
# its own loads
proc build_broadcasts {} {
  global eco_cells rooms block
  set rows {}
  dict for {room entry} $rooms {
    if {$room eq "register"} continue
    lassign [lindex $entry 2] x y
    dict lappend rows [expr {round($y)}] [list $room $x]
  }
  lassign [lindex [dict get $rooms register] 2] register_x register_y
  set chains {}
  dict for {y members} $rows {
    set order {}
    foreach member $members {
      lappend order [list [lindex $member 0] [expr {abs([lindex $member 1] - $register_x)}]]
    }
    lappend chains [lmap member [lsort -real -index 1 $order] {lindex $member 0}]
  }
  set broadcasts 0
  foreach net [$block getNets] {
    set driver [db_driver $net]
    if {$driver eq "NULL"} continue
    set source [[$driver getInst] getName]
    if {![dict exists $eco_cells $source] || [dict get $eco_cells $source] ne "register"} continue
    set by_room {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set name [[$iterm getInst] getName]
      if {[dict exists $eco_cells $name] && [string match bank* [dict get $eco_cells $name]]} {
        dict lappend by_room [dict get $eco_cells $name] $iterm
      }
    }
    if {[dict size $by_room] == 0} continue
    incr broadcasts
    set driver_cell [new_cell BUFx4_ASAP7_75t_R "" register]
    [$driver_cell findITerm A] connect $net
    set trunk [new_net]
    [$driver_cell findITerm Y] connect $trunk
    foreach chain $chains {
      set leg $trunk
      set last [lindex $chain end]
      foreach room $chain {
        set loads [expr {[dict exists $by_room $room] ? [dict get $by_room $room] : {}}]
        set beyond 0
        foreach later [lrange $chain [expr {[lsearch $chain $room] + 1}] end] {
          if {[dict exists $by_room $later]} {
            set beyond 1
          }
        }
        if {!$beyond} {
          foreach iterm $loads {
            $iterm disconnect
            $iterm connect $leg
          }
          break
        }
        set repeater [new_cell BUFx2_ASAP7_75t_R "" $room]
        [$repeater findITerm A] connect $leg
        set leg [new_net]
        [$repeater findITerm Y] connect $leg
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $leg
        }
      }
    }
  }
  puts "eco: $broadcasts nets broadcast from the register room"
}

# Clock of a net: the port behind buffers, or "" behind a clock gate
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [db_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer_class [cell_class [[$inst getMaster] getName]]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Net of the nearest existing flop pin that meets a condition
proc nearest_flop_net {place pin condition} {
  global block eco_cells
  lassign [place_xy $place] x y
  set best ""
  set best_distance 1e9
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $eco_cells [$inst getName]]} continue
    lassign [inst_xy $inst] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance >= $best_distance} continue
    set net [[$inst findITerm $pin] getNet]
    if {[uplevel 1 [list apply [list net $condition] $net]]} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc connect_clocks_and_scan_enable {} {
  global block new_flops new_gates syn_pins syn_driver syn_cell rooms clock_buffer_list
  set free_clock {net {expr {[clock_root $net] eq "eng_clk"}}}

  # Clock gates of the mask sit one level above the register-block leaves.
  # On a leaf behind a new buffer, the gated clock came 178 ps after the
  # leaves at SS, and the command register's paths into the mask flops
  # missed hold by 20 ps after repair. One level up, the gate's own delay
  # takes the place of the leaf buffer's.
  #
  # Hung on the net above a leaf buffer, the gates shared its driver with
  # eight leaf buffers: that driver then drove 31 fF, and at SS its pins read
  # 60 to 72 ps of slew (69.7 ps at the gates) in the release build, over
  # the 60 ps bound of a clock leaf. So the gates take a BUFx4 of their own,
  # on the parent net of that driver: the branch keeps its base load, and
  # the gates stay at its level of the tree.
  set gate_clock ""
  if {[llength $new_gates] > 0} {
    set leaf [nearest_flop_net register CLK [lindex $free_clock 1]]
    set leaf_buffer [[db_driver $leaf] getInst]
    if {![is_buffer_class [cell_class [[$leaf_buffer getMaster] getName]]]} {
      error "eco: the register-block leaf [$leaf getName] has no clock buffer above it"
    }
    set branch [[$leaf_buffer findITerm A] getNet]
    set branch_buffer [[db_driver $branch] getInst]
    if {![is_buffer_class [cell_class [[$branch_buffer getMaster] getName]]]} {
      error "eco: the clock net [$branch getName] above leaf buffer [$leaf_buffer getName] has no clock buffer driving it"
    }
    set parent [[$branch_buffer findITerm A] getNet]
    set gate_buffer [new_cell BUFx4_ASAP7_75t_L eco_mask_clock_buffer register]
    set gate_clock [odb::dbNet_create $block eco_mask_clock_net]
    $gate_clock setSigType CLOCK
    [$gate_buffer findITerm A] connect $parent
    [$gate_buffer findITerm Y] connect $gate_clock
    puts "eco: mask clock gates on [$gate_clock getName], from [$parent getName] beside branch buffer [$branch_buffer getName] above leaf buffer [$leaf_buffer getName]"
  }

  # Scan enable of the register room from the trunk, through one BUFx8
  set trunk [scan_enable_trunk register]
  set enable_buffer [new_cell BUFx8_ASAP7_75t_R "" register]
  [$enable_buffer findITerm A] connect $trunk
  set room_enable [new_net]
  [$enable_buffer findITerm Y] connect $room_enable

  foreach entry $new_gates {
    lassign $entry inst cell
    [$inst findITerm CLK] connect $gate_clock
    [$inst findITerm SE] connect $room_enable
  }
  set gate_nets {}
  foreach entry $new_gates {
    lassign $entry inst cell
    dict set gate_nets [dict get $syn_pins($cell) GCLK] [[$inst findITerm GCLK] getNet]
  }
  set leaves {}
  foreach entry $new_flops {
    lassign $entry inst cell
    set place [dict get $::eco_cells [$inst getName]]
    set clock [dict get $syn_pins($cell) CLK]
    if {[dict exists $gate_nets $clock]} {
      [$inst findITerm CLK] connect [dict get $gate_nets $clock]
    } else {
      if {![dict exists $leaves $place]} {
        dict set leaves $place [nearest_flop_net $place CLK [lindex $free_clock 1]]
      }
      [$inst findITerm CLK] connect [dict get $leaves $place]
    }
    if {$place eq "register"} {
      [$inst findITerm SE] connect $room_enable
    } else {
      [$inst findITerm SE] connect [nearest_flop_net $place SE {expr 1}]
    }
  }
}

# Net of the scan enable tree, above its leaf buffers, nearest a place
proc scan_enable_trunk {place} {
  global block
  lassign [place_xy $place] x y
  set nets [list [$block findNet scan_en]]
  set best ""
  set best_distance 1e9
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set below {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer_class [cell_class [[$inst getMaster] getName]]]} {
        lappend below [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $below] == 0} continue
    lappend nets {*}$below
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [inst_xy [$iterm getInst]] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# Placement
# Each room's cells start in rows across the room. The room's blockage
# goes, every other cell is locked, and the legalizer places the new ones.
# Base cells that kept their master are locked. New cells, repair buffers
# and resized base cells are legalized.
proc lock_old_cells {} {
  global block before_insts locked
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]} continue
    if {[lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}

proc unlock_old_cells {} {
  global locked
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# New cells are spread by bins. Filling the rooms row by row packed each
# bank room to 74-96% and left bins of 25 um2 with up to 907 pins against
# 468 at most in the base, where the first two detailed route passes left
# 12,196 violations against the base's 2,631. Each new cell now goes to the
# nearest bin of 3.24 x 3.24 um to its home (room centre or endpoint) whose
# cells, base and new, stay within eco_spread_cap of the bin's free area and
# eco_spread_pin_density signal pins per um2 of it (the base's most crowded
# bin of 25 um2 has 18.7). The floorplan's keep-outs around the macros (blockages, like the rooms,
# which are free here) are not free.
set eco_spread_bin 3.24
set eco_spread_cap 0.60
set eco_spread_pin_density 16.0
set eco_spread_reach 40
# Signal pins of a cell: its pins less supplies
proc signal_pins {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}
proc spread_new_cells {} {
  global block eco_cells rooms dbu eco_spread_bin eco_spread_cap eco_spread_pin_density eco_spread_reach
  set core [$block getCoreArea]
  set bin [expr {round($eco_spread_bin * $dbu)}]
  set left [$core xMin]
  set bottom [$core yMin]
  set nx [expr {int(ceil(([$core xMax] - $left) / double($bin)))}]
  set ny [expr {int(ceil(([$core yMax] - $bottom) / double($bin)))}]
  array unset ::spread_free
  array unset ::spread_used
  array unset ::spread_pins
  array unset ::spread_count
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      set w [expr {min($left + ($i + 1) * $bin, [$core xMax]) - ($left + $i * $bin)}]
      set h [expr {min($bottom + ($j + 1) * $bin, [$core yMax]) - ($bottom + $j * $bin)}]
      set ::spread_free($i,$j) [expr {double($w) * $h}]
      set ::spread_used($i,$j) 0.0
      set ::spread_pins($i,$j) 0
    }
  }
  # Area of a box over the bins, into an array
  proc spread_add {array box sign} {
    upvar #0 $array target
    lassign $box x0 y0 x1 y1
    set bin [expr {round($::eco_spread_bin * $::dbu)}]
    set core [$::block getCoreArea]
    set left [$core xMin]
    set bottom [$core yMin]
    set i0 [expr {max(0, ($x0 - $left) / $bin)}]
    set i1 [expr {($x1 - 1 - $left) / $bin}]
    set j0 [expr {max(0, ($y0 - $bottom) / $bin)}]
    set j1 [expr {($y1 - 1 - $bottom) / $bin}]
    for {set i $i0} {$i <= $i1} {incr i} {
      for {set j $j0} {$j <= $j1} {incr j} {
        if {![info exists target($i,$j)]} continue
        set w [expr {min($x1, $left + ($i + 1) * $bin) - max($x0, $left + $i * $bin)}]
        set h [expr {min($y1, $bottom + ($j + 1) * $bin) - max($y0, $bottom + $j * $bin)}]
        if {$w > 0 && $h > 0} {
          set target($i,$j) [expr {$target($i,$j) + $sign * double($w) * $h}]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} continue
    if {![dict exists $eco_cells [$inst getName]]} {
      spread_add ::spread_used [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
      set i [expr {(([$box xMin] + [$box xMax]) / 2 - $left) / $bin}]
      set j [expr {(([$box yMin] + [$box yMax]) / 2 - $bottom) / $bin}]
      if {[info exists ::spread_pins($i,$j)]} {
        incr ::spread_pins($i,$j) [signal_pins $inst]
      }
    }
  }
  set room_blockages [lmap entry [dict values $rooms] {lindex $entry 0}]
  foreach blockage [$block getBlockages] {
    if {$blockage in $room_blockages} continue
    set box [$blockage getBBox]
    spread_add ::spread_free [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] -1
  }
  # Bin offsets by distance
  set offsets {}
  for {set di -$eco_spread_reach} {$di <= $eco_spread_reach} {incr di} {
    for {set dj -$eco_spread_reach} {$dj <= $eco_spread_reach} {incr dj} {
      lappend offsets [list [expr {$di * $di + $dj * $dj}] $di $dj]
    }
  }
  set offsets [lsort -integer -index 0 $offsets]
  set row [expr {round(0.27 * $dbu)}]
  set pitch [expr {round(0.54 * $dbu)}]
  set rows_per_bin [expr {$bin / $row}]
  set unplaced 0
  set spread 0
  set total_distance 0.0
  set far_distance 0.0
  dict for {name place} $eco_cells {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set pins [signal_pins $inst]
    lassign [place_xy $place] x y
    set hi [expr {int((round($x * $dbu) - $left) / $bin)}]
    set hj [expr {int((round($y * $dbu) - $bottom) / $bin)}]
    set found 0
    foreach offset $offsets {
      set i [expr {$hi + [lindex $offset 1]}]
      set j [expr {$hj + [lindex $offset 2]}]
      if {![info exists ::spread_free($i,$j)]} continue
      if {$::spread_used($i,$j) + $area > $eco_spread_cap * $::spread_free($i,$j)} continue
      if {$::spread_pins($i,$j) + $pins > $eco_spread_pin_density * $::spread_free($i,$j) / ($::dbu * $::dbu)} continue
      set count [expr {[info exists ::spread_count($i,$j)] ? $::spread_count($i,$j) : 0}]
      set ::spread_count($i,$j) [expr {$count + 1}]
      set ::spread_used($i,$j) [expr {$::spread_used($i,$j) + $area}]
      incr ::spread_pins($i,$j) $pins
      set cx [expr {$left + $i * $bin + (($count / $rows_per_bin) * $pitch) % $bin}]
      set cy [expr {$bottom + $j * $bin + ($count % $rows_per_bin) * $row}]
      $inst setLocation $cx $cy
      set distance [expr {hypot(($cx - $x * $dbu) / $dbu, ($cy - $y * $dbu) / $dbu)}]
      set total_distance [expr {$total_distance + $distance}]
      set far_distance [expr {max($far_distance, $distance)}]
      incr spread
      set found 1
      break
    }
    if {!$found} {
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      incr unplaced
    }
    $inst setPlacementStatus PLACED
  }
  set full 0
  foreach key [array names ::spread_used] {
    if {$::spread_free($key) > 0 && $::spread_used($key) > $eco_spread_cap * $::spread_free($key)} {
      incr full
    }
  }
  puts "eco: new cells spread at most [expr {round(100 * $eco_spread_cap)}]% of each bin, $unplaced without a bin, $full bins above it already in the base"
  puts [format "eco: new cells %.1f um from their home on average, %.1f um at most" [expr {$total_distance / max(1, $spread)}] $far_distance]
}

# The mask clock gates' own buffer goes to the centre of the gates. Where
# the spread left it, 9 to 16 um from them, their clock pins read 59.6 ps of
# slew at SS against the 60 ps leaf bound.
proc centre_mask_clock_buffer {} {
  global block
  set buffer [$block findInst eco_mask_clock_buffer]
  if {$buffer eq "NULL"} return
  set sum_x 0
  set sum_y 0
  set gates 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr gates
  }
  if {$gates == 0} {
    error "eco: the mask clock buffer drives no gate"
  }
  $buffer setLocation [expr {$sum_x / $gates}] [expr {$sum_y / $gates}]
  puts "eco: mask clock buffer at the centre of its $gates gates, [microns [expr {$sum_x / $gates}]] [microns [expr {$sum_y / $gates}]] um"
}

proc place_new_cells {} {
  global rooms
  spread_new_cells
  centre_mask_clock_buffer
  dict for {room entry} $rooms {
    odb::dbBlockage_destroy [lindex $entry 0]
  }
  lock_old_cells
  detailed_placement
  unlock_old_cells
  check_placement -verbose
}

# Scan
# The new flops of the register room form one segment, ordered west to
# east, and each bank hold flop a segment of its own. A segment goes into
# the eng_clk chain where it lengthens the chain least.
proc stitch_scan {chains_in chains_out} {
  global block eco_cells new_flops rooms
  set chains {}
  set handle [open $chains_in r]
  set header {}
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} {
      lappend header $line
    } elseif {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> number clock input output length]} {
      set current $number
      dict set chains $number [dict create clock $clock input $input output $output flops {}]
    } elseif {[regexp {^(\d+) (\S+) [01]$} $line -> position name]} {
      dict with chains $current {
        lappend flops [$block findInst [db_name $name]]
      }
    }
  }
  close $handle

  set segments {}
  set register_segment {}
  foreach entry $new_flops {
    set inst [lindex $entry 0]
    set place [dict get $eco_cells [$inst getName]]
    if {$place eq "register"} {
      lappend register_segment [list [lindex [inst_xy $inst] 0] $inst]
    } else {
      lappend segments [list $inst]
    }
  }
  if {[llength $register_segment] > 0} {
    lappend segments [lmap entry [lsort -real -index 0 $register_segment] {lindex $entry 1}]
  }

  foreach segment $segments {
    lassign [inst_xy [lindex $segment 0]] first_x first_y
    lassign [inst_xy [lindex $segment end]] last_x last_y
    set best ""
    set best_cost 1e9
    dict for {number chain} $chains {
      if {[dict get $chain clock] ne "eng_clk"} continue
      set flops [dict get $chain flops]
      for {set index 0} {$index < [llength $flops]} {incr index} {
        lassign [inst_xy [lindex $flops $index]] a_x a_y
        if {$index + 1 < [llength $flops]} {
          lassign [inst_xy [lindex $flops [expr {$index + 1}]]] b_x b_y
        } else {
          set pin [[lindex [[$block findBTerm [dict get $chain output]] getBPins] 0] getBBox]
          set b_x [microns [$pin xMin]]
          set b_y [microns [$pin yMin]]
        }
        set cost [expr {abs($a_x - $first_x) + abs($a_y - $first_y) + abs($last_x - $b_x) + abs($last_y - $b_y)
                        - abs($a_x - $b_x) - abs($a_y - $b_y)}]
        if {$cost < $best_cost} {
          set best [list $number $index]
          set best_cost $cost
        }
      }
    }
    lassign $best number index
    set flops [dict get $chains $number flops]
    set previous [[[lindex $flops $index] findITerm QN] getNet]
    foreach inst $segment {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    if {$index + 1 < [llength $flops]} {
      set next [[lindex $flops [expr {$index + 1}]] findITerm SI]
      $next disconnect
      $next connect $previous
    } else {
      set port [$block findBTerm [dict get $chains $number output]]
      $port disconnect
      $port connect $previous
    }
    dict set chains $number flops [linsert $flops [expr {$index + 1}] {*}$segment]

    puts [format "eco: scan segment of %d flops into chain %d after position %d, %.1f um more wire" \
      [llength $segment] $number $index $best_cost]
  }

  set handle [open $chains_out w]
  puts $handle [join $header \n]
  dict for {number chain} $chains {
    set flops [dict get $chain flops]
    puts $handle "chain $number [dict get $chain clock] [dict get $chain input] [dict get $chain output] [llength $flops]"
    set position 0
    foreach inst $flops {
      puts $handle "$position [plain [$inst getName]] [expr {$position % 2}]"
      incr position
    }
  }
  close $handle
}

proc report_homes {} {
  global eco_cells block reports
  set counts {}
  set areas {}
  dict for {name place} $eco_cells {
    set key [expr {[lindex $place 0] eq "at" ? "beside endpoints" : $place}]
    set master [[$block findInst $name] getMaster]
    dict incr counts $key
    dict set areas $key [expr {([dict exists $areas $key] ? [dict get $areas $key] : 0.0) + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
  set handle [open $reports/eco_cells_by_place.txt w]
  dict for {key count} $counts {
    puts $handle [format "%-18s %5d cells %8.2f um2" $key $count [dict get $areas $key]]
  }
  dict for {name place} $eco_cells {
    if {[lindex $place 0] eq "at"} {
      puts $handle "  $name [[[$block findInst $name] getMaster] getName] at [lrange $place 1 2]"
    }
  }
  close $handle
  puts [read [set handle [open $reports/eco_cells_by_place.txt r]]][close $handle]
}

# Report
proc report_eco {stage} {
  global reports block eco_cells rooms removed_cells before_insts before_area
  set file $reports/${stage}.txt
  set handle [open $file w]
  foreach corner {slow fast} {
    foreach kind {max min} {
      puts $handle [format "%-5s %-4s worst slack %8.1f ps  total negative slack %10.1f ps" $corner $kind \
        [sta::worst_slack -scene $corner -$kind] [sta::total_negative_slack -scene $corner -$kind]]
    }
  }
  puts $handle ""

  report_mask_paths $handle
  puts $handle ""

  # Cells
  set added 0
  set resized 0
  set moved 0
  set moved_names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]} {
      incr added
      continue
    }
    lassign [dict get $before_insts $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {$location ne [$inst getLocation]} {
      incr moved
      lappend moved_names $name
    }
  }
  puts $handle "cells added $added, removed [llength $removed_cells], resized $resized, moved $moved"
  puts $handle [format "cell area %.2f um2 more" [expr {[cell_area] - $before_area}]]
  foreach name [lrange $moved_names 0 19] {
    puts $handle "  moved $name"
  }
  puts $handle ""

  # Rooms
  set area_in {}
  set count_in {}
  set outside {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name]} continue
    set box [$inst getBBox]
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    set found ""
    dict for {room entry} $rooms {
      lassign [lindex $entry 1] room_left room_bottom room_right room_top
      if {[$box xMin] >= $room_left && [$box xMax] <= $room_right
          && [$box yMin] >= $room_bottom && [$box yMax] <= $room_top} {
        set found $room
      }
    }
    if {$found eq ""} {
      lappend outside $name
      set found outside
    }
    dict incr count_in $found
    dict set area_in $found [expr {([dict exists $area_in $found] ? [dict get $area_in $found] : 0.0) + $area}]
  }
  foreach room [lsort [dict keys $rooms]] {
    lassign [lindex [dict get $rooms $room] 1] room_left room_bottom room_right room_top
    set room_area [expr {($room_right - $room_left) * ($room_top - $room_bottom) / 1.0e6}]
    set used [expr {[dict exists $area_in $room] ? [dict get $area_in $room] : 0.0}]
    puts $handle [format "room %-8s %4d cells %6.2f of %6.2f um2 (%4.1f%%)" $room \
      [expr {[dict exists $count_in $room] ? [dict get $count_in $room] : 0}] $used $room_area [expr {100.0 * $used / $room_area}]]
  }
  puts $handle [format "outside the rooms %d cells %.2f um2" [llength $outside] \
    [expr {[dict exists $area_in outside] ? [dict get $area_in outside] : 0.0}]]
  foreach name [lrange $outside 0 39] {
    set inst [$block findInst $name]
    lassign [inst_xy $inst] x y
    puts $handle [format "  %s %s at %.2f %.2f" $name [[$inst getMaster] getName] $x $y]
  }
  close $handle
  puts [read [set handle [open $file r]]][close $handle]
}
