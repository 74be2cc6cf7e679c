# Synthesis of agr with Yosys (yosys -c flow/synth.tcl)
yosys -import
source flow/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build $::env(AGR_BUILD)
file mkdir $build/reports

# Slow-corner views, first flavour first
set cell_libs {}
foreach flavour $vt_flavours {
  set vt ${flavour}VT
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set primary [lindex $vt_flavours 0]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_flavours 0]VT_SS_nldm_220123.lib

set macro_libs {}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeram7_64x256 fakeram7_128x64} {
  lappend macro_libs $lib_dir/$macro.lib
}

set lib_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
foreach file $::env(AGR_RTL) {
  read_verilog -defer -sv $file
}
hierarchy -check -top $design_name

# Coarse and fine generic synthesis, flat
# The generic ABC pass is skipped and no adder map is used, so the final
# mapping sees every adder as plain gates and can time it.
synth -flatten -top $design_name -run :fine -noabc
synth -top $design_name -run fine: -noabc
chformal -remove
delete t:\$print

# Register names from the wires they drive
yosys rename -wire
opt -purge

# Flip-flops
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# Gate mapping for the slow corner at the engine period
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_$synth_abc_script.script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D 1250

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y

# Checks
tee -o $build/reports/synth_check.txt check
check -assert -mapped

# Size report
proc count_cells {pattern} {
  set listed [tee -q -s result.string select -list $pattern]
  return [llength [split [string trim $listed] "\n"]]
}
set stat_text [tee -q -o $build/reports/synth_stat.txt -s result.string stat {*}$lib_args]
regexp {Chip area for (?:top )?module '\\agr': ([0-9.]+)} $stat_text -> total_area
set cell_text [tee -q -s result.string stat {*}$lib_args t:*_ASAP7_75t_*]
regexp {Chip area for (?:top )?module '\\agr': ([0-9.]+)} $cell_text -> cell_area
regexp {used for sequential elements: [0-9.]+ \(([0-9.]+)%\)} $cell_text -> sequential_share
set macro_count 0
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeram7_64x256 fakeram7_128x64} {
  incr macro_count [count_cells t:$macro]
}
set all_cells [expr {[count_cells t:*] - $macro_count}]
set buffers [count_cells t:BUF*]
set ties [count_cells t:TIE*]
set flops [count_cells t:DFF*]
set gates [count_cells t:ICG*]
set logic [expr {$all_cells - $buffers - $ties}]
set flavour_lines {}
foreach flavour $vt_flavours {
  set count [count_cells t:*_ASAP7_75t_$flavour]
  lappend flavour_lines [format "%-6s %8d  %5.1f%%" $flavour $count [expr {100.0 * $count / $all_cells}]]
}

set report [open $build/reports/synth_size.txt w]
puts $report "Synthesized size of $design_name"
puts $report ""
puts $report [format "%-40s %10d" "standard cells" $all_cells]
puts $report [format "%-40s %10d" "  buffers" $buffers]
puts $report [format "%-40s %10d" "  tie cells" $ties]
puts $report [format "%-40s %10d" "  flip-flops" $flops]
puts $report [format "%-40s %10d" "  clock gates" $gates]
puts $report [format "%-40s %10d" "cells without buffers and ties" $logic]
puts $report [format "%-40s %10d" "planned cells" $planned_cells]
puts $report [format "%-40s %9.1f%%" "against the plan" [expr {100.0 * $logic / $planned_cells}]]
puts $report [format "%-40s %10d" "macros" $macro_count]
puts $report [format "%-40s %10.1f" "standard cell area (um2)" $cell_area]
puts $report [format "%-40s %9.1f%%" "  of which flip-flops" $sequential_share]
puts $report [format "%-40s %10.1f" "area, cells and macros (um2)" $total_area]
puts $report ""
puts $report "Threshold flavours (share of standard cells)"
foreach line $flavour_lines {
  puts $report $line
}
close $report

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
