# Flat timing of agr, one corner a session, alone or as copies in the timing harness
source flow/settings.tcl
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set result $::env(FLAT_RESULT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Cell views of this corner
# Only one corner is loaded, because with two in a session the latencies of
# the slow and the fast corner mix. The macros have only their typical view.
# In the shift mode the sequential libraries are copies without the clock
# gates' arc condition (flow/shift_views.tcl), since with the kit's own the
# SRAM bypass gates, whose ENA test_mode holds at 1, pass no clock edge and
# their registers go untimed; the sign-off command times them. Each session
# writes its copies to a folder of its own.
set mode $::env(FLAT_MODE)
if {$mode ni {func shift}} {
  error "flat_timing: mode $mode is neither func nor shift"
}
if {$mode eq "shift"} {
  source flow/shift_views.tcl
  set ungated_dir [file rootname $result]_libs
}
foreach flavour $vt_flavours {
  set vt ${flavour}VT
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  if {$mode eq "shift"} {
    set count [ungated_sequential_library $lib_dir/$name $ungated_dir/$name]
    puts "flat_timing: $name, $count clock gate arc conditions left out"
    read_liberty $ungated_dir/$name
  } else {
    read_liberty $lib_dir/$name
  }
}
set handle [open $::env(FLAT_NETLIST) r]
set macro_masters [lsort -unique [regexp -all -inline {fakeram\w*} [read $handle]]]
close $handle
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# Netlists
read_verilog $::env(FLAT_NETLIST)
if {$top ne "agr"} {
  read_verilog $::env(FLAT_HARNESS)
}
link_design $top

# Parasitics, each copy from the block's own SPEF
set copies [get_cells -quiet -filter "ref_name == agr" *]
if {$top eq "agr"} {
  read_spef $::env(FLAT_SPEF)
} elseif {[llength $copies] != 2} {
  error "flat_timing: $top holds [llength $copies] copies of agr, not 2"
} else {
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(FLAT_SPEF)
  }
  read_spef $::env(FLAT_HARNESS_SPEF)
}
report_parasitic_annotation

# Constraints
# The SDC is read after the SPEF, because its port budgets count from the
# clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# Paths from and to the ports are left out of the comparison, because the
# copies' ports are open in the harness and their budgets do not apply. The
# clock ports stay timed.
set_false_path -from [all_inputs -no_clocks]
if {[llength [all_outputs]] > 0} {
  set_false_path -to [all_outputs]
}

# Clock at the copies' clock pins
foreach clock_port [get_ports -quiet {eng_clk hclk}] {
  report_net -digits 2 [get_full_name $clock_port]
}
set side [expr {$corner eq "FF" ? "min" : "max"}]

# Paths of chosen endpoints
# The list names endpoints inside the block, and in the harness each copy's
# own pin is reported.
if {[info exists ::env(FLAT_PATHS)]} {
  set handle [open $::env(FLAT_PATHS) r]
  set names [split [string trim [read $handle]] \n]
  close $handle
  set prefixes [expr {$top eq "agr" ? {""} : [lmap copy $copies {string cat [get_full_name $copy] /}]}]
  file delete $result.part
  foreach name $names {
    foreach prefix $prefixes {
      report_checks -path_delay $side -to [get_pins $prefix$name] -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 2 >> $result.part
    }
  }
  file rename -force $result.part $result
  puts "flat_timing: paths of [llength $names] endpoints in $result"
  exit
}

# Worst paths
report_checks -path_delay $side -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2 \
  -group_path_count 3 > [file rootname $result]_worst.txt

# Worst hold paths through a hold buffer, from which the flat check's bad
# input takes the buffer that it bypasses (tests/cases). Hold is repaired to
# the margin by threshold-voltage swaps, so the worst paths need not pass a
# hold buffer.
if {$side eq "min"} {
  set buffers [get_pins -quiet -hierarchical hold*/Y]
  if {[llength $buffers] == 0} {
    error "flat_timing: no hold buffer output pin in $top"
  }
  report_checks -path_delay min -through $buffers -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 2 -group_path_count 3 > [file rootname $result]_hold_buffer.txt
}

# Every endpoint's worst path, in ps
# Launch is the clock arrival at the startpoint and capture that at the
# endpoint's register, so that a gap splits into clock and data parts.
set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
set handle [open $result.part w]
puts $handle "# pin slack arrival required launch capture margin check"
set count 0
foreach end $ends {
  set figures {}
  foreach value [list [$end slack] [$end data_arrival_time] [$end data_required_time] \
      [[[$end path] start_path] arrival] [$end target_clk_delay] [$end margin]] {
    lappend figures [format %.3f [expr {$value * 1e12}]]
  }
  puts $handle "[get_full_name [$end pin]] [join $figures] [$end check_role]"
  incr count
}
puts $handle "# total $count"
close $handle
file rename -force $result.part $result
puts "flat_timing: $count endpoints of $top at $corner ($side) in $result"
