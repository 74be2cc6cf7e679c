# Netlist, chain table and clock gate models for the scan shift simulation
# openroad -exit scripts/scan_shift_sim.tcl with SCAN_DB, SCAN_CHAINS and SCAN_WORK set

set work $::env(SCAN_WORK)
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Scan flops in the database
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [string map {\\ {}} [$inst getName]] 0
  }
}

# Chain list: a header line per chain, then one line per flop
set lengths {}
set parities {}
set handle [open $::env(SCAN_CHAINS) r]
set line_number 0
set chain -1
set listed 0
while {[gets $handle line] >= 0} {
  incr line_number
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$} $line -> number clock input output length]} {
    if {$number != [llength $lengths] || $input != $number || $output != $number} {
      error "chain list line $line_number: chain $number out of order or on other pins"
    }
    if {$clock ni {eng_clk hclk}} {
      error "chain list line $line_number: unknown clock $clock"
    }
    set chain $number
    set position 0
    lappend lengths $length
    lappend parities 0
    continue
  }
  if {$chain < 0 || ![regexp {^(\d+) (\S+) ([01])$} $line -> index name inversion]} {
    error "chain list line $line_number cannot be read: $line"
  }
  if {$index != $position || $inversion != $position % 2} {
    error "chain list line $line_number: position $index or inversion $inversion does not follow"
  }
  if {![dict exists $scan_flops $name]} {
    error "chain list line $line_number: $name is no scan flop of the database"
  }
  if {[dict get $scan_flops $name]} {
    error "chain list line $line_number: $name is listed twice"
  }
  dict set scan_flops $name 1
  incr listed
  incr position
  # scan_out shows the last flop through its inverting output
  lset parities $chain [expr {1 - $inversion}]
}
close $handle

if {[llength $lengths] != 16} {
  error "chain list holds [llength $lengths] chains, 16 expected"
}
set flop_count [dict size $scan_flops]
if {$listed != $flop_count} {
  error "chain list holds $listed flops, the database $flop_count scan flops"
}
set total 0
foreach length $lengths {
  incr total $length
}
if {$total != $listed} {
  error "chain lengths add up to $total, the list holds $listed flops"
}

set handle [open $work/chains.vh w]
puts $handle "localparam int CHAINS = 16;"
puts $handle "localparam int MAX_LENGTH = [tcl::mathfunc::max {*}$lengths];"
puts $handle "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $handle "localparam bit CHAIN_OUT_INVERTED \[CHAINS\] = '{[join $parities {, }]};"
close $handle

# Models the Liberty cannot give
# Yosys leaves out the ICG latch, and tap cells have no function at all.
set handle [open $work/extra_cells.v w]
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signals [lmap mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    $mterm getName
  }]
  if {[string match ICG* $master]} {
    if {[lsort $signals] ne {CLK ENA GCLK SE}} {
      error "clock gate $master has pins $signals"
    }
    puts $handle "module $master (input CLK, input ENA, input SE, output GCLK);"
    puts $handle "  reg enable_latch;"
    puts $handle "  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;"
    puts $handle "  assign GCLK = CLK & enable_latch;"
    puts $handle "endmodule"
  } elseif {[llength $signals] == 0} {
    puts $handle "module $master ();"
    puts $handle "endmodule"
  }
}
close $handle

write_verilog $work/netlist.v
puts "scan netlist: [llength $lengths] chains, $listed flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
