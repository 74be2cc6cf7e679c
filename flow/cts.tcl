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

# SRAM clock pins back on the register tree
# Each SRAM joins the leaf net of the nearest register cluster on an
# ungated branch of its clock, so it sees the clock of the registers around
# it. A branch behind a clock gate would stop the SRAM clock with the gate.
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
  [$inst findITerm clk] connect $nearest
}

# Timing with the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage 4_1_tree

repair_timing -setup -setup_margin $setup_margin_place -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts
report_clock_skew > $reports/4_cts_skew.txt
report_clock_latency > $reports/4_cts_latency.txt

write_db $build/4_cts.odb
write_def $build/4_cts.def
