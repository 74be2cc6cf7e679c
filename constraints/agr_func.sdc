# agr functional mode, in ps and fF

# Engine clock
create_clock -name eng_clk -period 1250 [get_ports eng_clk]
set_clock_uncertainty -setup 40 [get_clocks eng_clk]
set_clock_uncertainty -hold 8 [get_clocks eng_clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Both scan controls are tied low by the chip in functional use. This turns
# off the scan muxes, the reset bypass and the SRAM bypass registers.
set_case_analysis 0 [get_ports scan_en]
# Test mode off, tied low like scan_en
set_case_analysis 0 [get_ports test_mode]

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

# Arrival ports
set arrival_inputs [get_ports {arr*_valid arr*_data*}]
set_input_delay {*}$engine -max 500 $arrival_inputs
set_input_delay {*}$engine -min 0 $arrival_inputs
set_output_delay {*}$engine -max 500 [get_ports arr*_ready]
set_output_delay {*}$engine -min 0 [get_ports arr*_ready]

# Request port
set_input_delay {*}$engine -max 560 [get_ports req_ready]
set_input_delay {*}$engine -min 0 [get_ports req_ready]
set request_outputs [get_ports {req_valid req_data*}]
set_output_delay {*}$engine -max 560 $request_outputs
set_output_delay {*}$engine -min 0 $request_outputs

# Release port
set_input_delay {*}$engine -max 680 [get_ports rel_ready]
set_input_delay {*}$engine -min 0 [get_ports rel_ready]
set release_outputs [get_ports {rel_valid rel_data*}]
set_output_delay {*}$engine -max 680 $release_outputs
set_output_delay {*}$engine -min 0 $release_outputs

# AHB-Lite slave and interrupt
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {hrdata* hreadyout hresp irq}]
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Test ports
set test_budget [expr {0.25 * [get_property [get_clocks eng_clk] period]}]
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$engine -max $test_budget $test_inputs
set_input_delay {*}$engine -min 0 $test_inputs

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

# Scan chains stay inside one clock domain, so each scan port is timed
# against the clock of the register it meets, and gets a quarter of that
# clock's period. Before stitching a port meets no register.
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
  set budget [expr {0.25 * [get_property [get_clocks $clock] period]}]
  set_${direction}_delay {*}$chain -max $budget $port
  set_${direction}_delay {*}$chain -min 0 $port
}

# Reset pins
# Both reset pins are asynchronous and, with test_mode low, reach only the
# first flop of their reset synchronizer. The input delay has no reference
# pin, so the bound holds the pin-to-flop delay alone to well inside one
# cycle. Hold has no meaning for an asynchronous pin.
set_input_delay 0 -clock eng_clk [get_ports eng_rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
set reset_pins [get_ports {eng_rst_n hresetn}]
set_max_delay 1250 -ignore_clock_latency -from $reset_pins
# No hold check on an asynchronous pin
set_false_path -hold -from $reset_pins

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
# eng_clk and hclk are asynchronous. Every single-bit status and every Gray
# pointer enters an agr_sync first stage straight from a flop of the other
# domain. One engine period bounds the skew between the bits of a pointer to
# less than one destination cycle.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [dict get $first_stages eng_clk]
# No hold check across an asynchronous boundary
set_false_path -hold -from [get_clocks hclk] -to [dict get $first_stages eng_clk]
# Engine status and pointers into the fabric side, bounded as above
set_max_delay 1250 -ignore_clock_latency -from [get_clocks eng_clk] -to [dict get $first_stages hclk]
# No hold check across an asynchronous boundary
set_false_path -hold -from [get_clocks eng_clk] -to [dict get $first_stages hclk]

# A FIFO word is read in the other domain only after its write pointer has
# passed a synchronizer, at least one destination cycle after the write. The
# same bound as the pointers keeps the word settled by then.
set_max_delay 1250 -ignore_clock_latency -from [dict get $words hclk] -to [get_clocks eng_clk]
# No hold check across an asynchronous boundary
set_false_path -hold -from [dict get $words hclk] -to [get_clocks eng_clk]
# Response words into the fabric side, bounded as above
set_max_delay 1250 -ignore_clock_latency -from [dict get $words eng_clk] -to [get_clocks hclk]
# No hold check across an asynchronous boundary
set_false_path -hold -from [dict get $words eng_clk] -to [get_clocks hclk]
