# Physical steps of the failed-peer mask ECO, sourced by eco/patch/implement.tcl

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


# Cell classes and drivers
proc plain {name} {
  return [string map {\\ {}} [string trim $name]]
}

proc cell_class {master} {
  return [regsub {x[0-9p]+f?_ASAP7_75t_\w+$} $master {}]
}

proc is_buffer_class {class} {
  return [expr {$class eq "BUF" || [string match HB* $class]}]
}

proc db_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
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

# No base cell is removed by the patch
set removed_cells {}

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
  set enables {}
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
    # A bank's hold flop takes its scan enable from a buffer of its own on
    # the trunk. Hung on the nearest flop's leaf, it made that leaf a changed
    # net, and the detailed route stopped twice on DRT-1231 at other flops'
    # SE pins of such leaves.
    if {$place eq "register"} {
      [$inst findITerm SE] connect $room_enable
    } else {
      if {![dict exists $enables $place]} {
        set buffer [new_cell BUFx2_ASAP7_75t_R "" $place]
        [$buffer findITerm A] connect [scan_enable_trunk $place]
        set enable [new_net]
        [$buffer findITerm Y] connect $enable
        dict set enables $place $enable
      }
      [$inst findITerm SE] connect [dict get $enables $place]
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
