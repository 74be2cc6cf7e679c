# agr scan shift mode, in ps and fF

# Shift clocks
# The tester drives both clock pins from one 100 MHz source, so the two
# domains are timed together in this mode.
create_clock -name eng_clk -period 10000 [get_ports eng_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 40 [get_clocks {eng_clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {eng_clk hclk}]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# The tester holds both scan controls high for the whole shift, so every flop
# loads from its scan input and every macro is disabled.
set_case_analysis 1 [get_ports scan_en]
# Test mode on, held high like scan_en
set_case_analysis 1 [get_ports test_mode]

# The tester also holds both reset pins high. All resets are synchronous and
# act through D inputs, which no flop loads during shift.
set_case_analysis 1 [get_ports eng_rst_n]
# Fabric reset held inactive like eng_rst_n
set_case_analysis 1 [get_ports hresetn]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram views exist at the typical corner only, so their delays get
# twice the derate of the kit cells at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set engine [at_mean_arrival eng_clk]
set fabric [at_mean_arrival hclk]

# The tester gives every port a quarter of the shift period
set budget [expr {0.25 * [get_property [get_clocks eng_clk] period]}]

# Engine ports
set engine_inputs [get_ports {arr*_valid arr*_data* req_ready rel_ready eng_rst_n scan_en test_mode}]
set_input_delay {*}$engine -max $budget $engine_inputs
set_input_delay {*}$engine -min 0 $engine_inputs
set engine_outputs [get_ports {arr*_ready req_valid req_data* rel_valid rel_data*}]
set_output_delay {*}$engine -max $budget $engine_outputs
set_output_delay {*}$engine -min 0 $engine_outputs

# Fabric ports
set fabric_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set_input_delay {*}$fabric -max $budget $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set fabric_outputs [get_ports {hrdata* hreadyout hresp irq}]
set_output_delay {*}$fabric -max $budget $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Clock of a register, or nothing
proc register_clock {cell} {
  set clock_pin [get_pins -quiet -of_objects $cell -filter "name==CLK"]
  if {$clock_pin eq ""} {
    return ""
  }
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] == 0} {
    return ""
  }
  return [get_name [lindex $clocks 0]]
}

# Each scan port is timed against the clock of the chain it feeds or ends
set reference [dict create eng_clk $engine hclk $fabric]
foreach port [get_ports {scan_in* scan_out*}] {
  if {[get_property $port direction] eq "input"} {
    set direction input
    set register_pins [get_fanout -from $port -flat -endpoints_only]
  } else {
    set direction output
    set register_pins [get_fanin -to $port -flat -startpoints_only]
  }
  set clock eng_clk
  foreach pin $register_pins {
    set register [get_cells -of_objects $pin]
    if {[register_clock $register] ne ""} {
      set clock [register_clock $register]
    }
  }
  set chain [dict get $reference $clock]
  set_${direction}_delay {*}$chain -max $budget $port
  set_${direction}_delay {*}$chain -min 0 $port
}

# Crossing endpoints by their own clock
set first_stages [dict create eng_clk {} hclk {}]
foreach pin [get_pins *stage1_q*/D] {
  dict lappend first_stages [register_clock [get_cells -of_objects $pin]] $pin
}
set words [dict create eng_clk {} hclk {}]
foreach cell [get_cells *fifo*entry_q*] {
  dict lappend words [register_clock $cell] $cell
}

# Clock crossings
# The functional crossings remain as paths, but no flop loads its D input
# during shift, and the two clock trees are not balanced against each other.
# The crossings keep their functional bound and skip hold, as in functional
# mode.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [dict get $first_stages eng_clk]
# Unused D path in shift, no hold check
set_false_path -hold -from [get_clocks hclk] -to [dict get $first_stages eng_clk]
# Engine status and pointers, bounded as in functional mode
set_max_delay 1250 -ignore_clock_latency -from [get_clocks eng_clk] -to [dict get $first_stages hclk]
# Unused D path in shift, no hold check
set_false_path -hold -from [get_clocks eng_clk] -to [dict get $first_stages hclk]
# Request FIFO words, bounded as in functional mode
set_max_delay 1250 -ignore_clock_latency -from [dict get $words hclk] -to [get_clocks eng_clk]
# Unused D path in shift, no hold check
set_false_path -hold -from [dict get $words hclk] -to [get_clocks eng_clk]
# Response FIFO words, bounded as in functional mode
set_max_delay 1250 -ignore_clock_latency -from [dict get $words eng_clk] -to [get_clocks hclk]
# Unused D path in shift, no hold check
set_false_path -hold -from [dict get $words eng_clk] -to [get_clocks hclk]
