# Clock tree, with the SRAM clock pins hung on the register tree afterwards
source flow/setup.tcl
load_stage $build/3_place.odb
read_constraints
dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# SRAM clock pins off the net
# The tree builder would put the SRAMs on a tree of their own and clock
# them well before the registers around them.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $inst [$pin getNet]]
  $pin disconnect
}

repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffer_list -root_buf [lindex $clock_buffer_list 0] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Leaf buffers beside their registers
# The tree builder puts buffers at the branch points of its H-tree, which
# for a small gated branch can fall on a macro, and legalization then takes
# the buffer across it: bank 2's arm registers got their clock over 35 um of
# wire and read 75 ps of clock slew at TT against 60. Each leaf buffer whose
# registers lie more than clock_buffer_offset from it moves to their centre.
# Where the centre falls on a macro or a blockage, the buffer goes to the
# register nearest the centre instead. Buffers above the leaves stay: moving
# them too spread the registers' clock arrivals from 418-493 ps to
# 396-539 ps at SS.
set clock_buffer_offset 8.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend keepouts [$blockage getBBox]
}

proc in_keepout {x y} {
  foreach box $::keepouts {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc clock_loads {inst} {
  set loads {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc buffer_height {inst} {
  if {[dict exists $::heights $inst]} {
    return [dict get $::heights $inst]
  }
  set height 0
  foreach load [clock_loads $inst] {
    if {[string match clkbuf* [$load getName]]} {
      set height [expr {max($height, [buffer_height $load] + 1)}]
    }
  }
  dict set ::heights $inst $height
  return $height
}

set heights {}
set clock_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    lappend clock_buffers [list [buffer_height $inst] $inst]
  }
}
set moved_buffers 0
foreach entry $clock_buffers {
  if {[lindex $entry 0] > 0} continue
  set inst [lindex $entry 1]
  set loads [clock_loads $inst]
  if {[llength $loads] == 0} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [$load getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {round($sum_x / [llength $loads])}]
  set centre_y [expr {round($sum_y / [llength $loads])}]
  lassign [$inst getLocation] x y
  if {abs($centre_x - $x) + abs($centre_y - $y) <= $clock_buffer_offset * $dbu} continue
  if {[in_keepout $centre_x $centre_y]} {
    set nearest ""
    foreach load $loads {
      lassign [$load getLocation] load_x load_y
      set distance [expr {abs($load_x - $centre_x) + abs($load_y - $centre_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set centre_x $load_x
        set centre_y $load_y
      }
    }
  }
  $inst setLocation $centre_x $centre_y
  incr moved_buffers
}
puts "cts: $moved_buffers of [llength $clock_buffers] clock buffers, all leaves, moved beside their registers"

# Leaf nets split where their registers spread
# The tree builder clusters a small gated branch into few leaves however far
# its registers lie apart: seven expired-record registers of bank 4 hung on
# one leaf 70 um across and read 59 ps of slew before routing. A leaf whose
# registers lie farther than leaf_split_reach from its buffer is cut in two
# along its longer side, and the second half gets a copy of the buffer on
# the same input net.
set leaf_split_reach 30.0

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at_centre {inst iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {round($sum_x / [llength $iterms])}]
  set centre_y [expr {round($sum_y / [llength $iterms])}]
  if {[in_keepout $centre_x $centre_y]} {
    set nearest ""
    foreach iterm $iterms {
      lassign [pin_centre $iterm] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set best [list $x $y]
      }
    }
    lassign $best centre_x centre_y
  }
  $inst setLocation $centre_x $centre_y
}

set split_count 0
set pending {}
foreach entry $clock_buffers {
  if {[lindex $entry 0] == 0} {
    lappend pending [lindex $entry 1]
  }
}
# The tree's delay buffers stay where the builder put them, but one that
# drives registers is a leaf like any other.
foreach inst [$block getInsts] {
  if {![string match delaybuf* [$inst getName]]} continue
  set leaf 1
  foreach load [clock_loads $inst] {
    if {[string match clkbuf* [$load getName]] || [string match delaybuf* [$load getName]]} {
      set leaf 0
    }
  }
  if {$leaf} {
    lappend pending $inst
  }
}
while {[llength $pending] > 0} {
  set pending [lassign $pending inst]
  set output [$inst findITerm Y]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 2} continue
  lassign [pin_centre $output] driver_x driver_y
  set reach 0
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [pin_centre $iterm] x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    lappend xs $x
    lappend ys $y
  }
  if {$reach <= $leaf_split_reach * $dbu} continue
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered {}
  foreach iterm $sinks {
    lappend ordered [list [lindex [pin_centre $iterm] $axis] $iterm]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set half [expr {[llength $ordered] / 2}]
  set first [lmap item [lrange $ordered 0 [expr {$half - 1}]] {lindex $item 1}]
  set second [lmap item [lrange $ordered $half end] {lindex $item 1}]

  set copy [odb::dbInst_create $block [$inst getMaster] "clkbuf_split_$split_count"]
  set copy_net [odb::dbNet_create $block "clknet_split_$split_count"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach iterm $second {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setPlacementStatus PLACED
  place_at_centre $inst $first
  place_at_centre $copy $second
  incr split_count
  lappend pending $inst $copy
}
puts "cts: $split_count leaf nets split"

# SRAM clock pins back on the register tree
# Each SRAM takes its clock from the ungated branch of the nearest register
# cluster, so it sees the clock of the registers around it. A branch behind
# a clock gate would stop the SRAM clock with the gate.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Root net of a clock net through buffers, or empty behind a clock gate
proc ungated_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set root [ungated_root $net]
      if {$root ne ""} {
        lappend leaves [list $net [$driver getInst] [$root getName]]
      }
      break
    }
  }
}

# Each SRAM is clocked ahead of the registers around it, by sram_clock_lead
# at the slow corner, so that its 50 ps hold at every input is covered by
# the clock and not by hold buffers. Its clock comes from a buffer of its own,
# placed by the SRAM's clock pin, on a net up the nearest leaf's branch. The
# tap is chosen by the arrival it gives: every SRAM is tried one level
# further up its branch at a time, and keeps the level whose arrival comes
# nearest the aim. Only nets driven from within sram_tap_reach of the pin
# are tried, since a long wire on a trunk net would slow the whole tree.

# Lead of each SRAM clock over the registers beside it, at the slow corner
# (ps), and the reach of a tap (um). The SRAM asks 50 ps of hold at every
# input and corner; with ideal clocks at placement its data inputs had
# -10 to +18 ps of hold slack at FF, and its inputs 200 ps or more of setup
# slack at SS and its outputs 350 ps or more. A lead of 60 ps at SS is about
# 30 ps at FF.
set sram_clock_lead 60.0
set sram_tap_reach 80.0

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

proc sink_arrival {net} {
  set total 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set total [expr {$total + [pin_arrival $iterm]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# The nets from a leaf up its branch whose drivers lie within reach (dbu)
# of the point x y
proc branch_nets {net x y reach} {
  set nets [list $net]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set net [[[$driver getInst] findITerm A] getNet]
    set upper [net_driver $net]
    if {$upper eq ""} break
    lassign [[$upper getInst] getLocation] upper_x upper_y
    if {abs($upper_x - $x) + abs($upper_y - $y) > $reach} break
    lappend nets $net
  }
  return $nets
}

set sram_buffer_master [[ord::get_db] findMaster [lindex $clock_buffer_list 2]]
set srams {}
set index 0
foreach entry $sram_clocks {
  lassign $entry inst root
  set pin [[$inst findITerm clk] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign $leaf net buffer clock
    if {$clock ne [$root getName]} continue
    lassign [$buffer getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no ungated clock tree leaf for [$inst getName] on [$root getName]"
  }
  set leaf_arrival [sink_arrival $nearest]
  set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clkbuf_$index"]
  # Beside the macro's edge that carries the clock pin, clear of its halo
  set box [$inst getBBox]
  set clearance [expr {round(3.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set buffer_x [expr {max([$box xMin] - $clearance, [[$block getCoreArea] xMin])}]
  } else {
    set buffer_x [expr {min([$box xMax] + $clearance, [[$block getCoreArea] xMax] - [$sram_buffer_master getWidth])}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "sram_clk_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  dict set srams $inst [dict create buffer $buffer leaf $nearest leaf_arrival $leaf_arrival \
    aim [expr {$leaf_arrival - $sram_clock_lead}] \
    branch [branch_nets $nearest $x $y [expr {round($sram_tap_reach * [[ord::get_db_tech] getDbUnitsPerMicron])}]] \
    trials {}]
  incr index
}

proc try_level {srams level} {
  foreach {inst sram} $srams {
    set branch [dict get $sram branch]
    set tap [lindex $branch [expr {min($level, [llength $branch] - 1)}]]
    set input [[dict get $sram buffer] findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $tap
  }
  estimate_parasitics -placement
  set arrivals {}
  foreach {inst sram} $srams {
    dict set arrivals $inst [pin_arrival [$inst findITerm clk]]
  }
  return $arrivals
}

set depth 0
dict for {inst sram} $srams {
  set depth [expr {max($depth, [llength [dict get $sram branch]])}]
}
set choice {}
set distance {}
for {set level 0} {$level < $depth} {incr level} {
  set arrivals [try_level $srams $level]
  dict for {inst sram} $srams {
    if {$level >= [llength [dict get $sram branch]]} continue
    set arrival [dict get $arrivals $inst]
    dict set srams $inst trials [concat [dict get $sram trials] [list [format %.1f $arrival]]]
    set off [expr {abs($arrival - [dict get $sram aim])}]
    if {![dict exists $choice $inst] || $off < [dict get $distance $inst]} {
      dict set choice $inst $level
      dict set distance $inst $off
    }
  }
}

set branch_taps {}
foreach {inst sram} $srams {
  set branch [dict get $sram branch]
  lappend branch_taps $inst [dict replace $sram branch [list [lindex $branch [dict get $choice $inst]]]]
}
set arrivals [try_level $branch_taps 0]

set sram_report [open $reports/4_cts_sram_clocks.txt w]
puts $sram_report "# SRAM clocks at the slow corner (ps): the mean arrival at the registers of the nearest"
puts $sram_report "# leaf, the aim, the SRAM's arrival and lead, the net tapped, and the arrival at each level tried"
foreach {inst sram} $branch_taps {
  set arrival [dict get $arrivals $inst]
  set registers [sink_arrival [dict get $sram leaf]]
  puts $sram_report [format "%s registers %.1f aim %.1f arrival %.1f lead %.1f tap %s tried %s" \
    [$inst getName] $registers [dict get $sram aim] $arrival \
    [expr {$registers - $arrival}] [[lindex [dict get $sram branch] 0] getName] \
    [join [dict get [dict get $srams $inst] trials] /]]
}
close $sram_report

# Timing with the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage 4_1_tree

repair_timing -setup -setup_margin $setup_margin_place -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin_cts
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts
report_clock_skew > $reports/4_cts_skew.txt
report_clock_latency > $reports/4_cts_latency.txt

write_db $build/4_cts.odb
write_def $build/4_cts.def
