# Synthesis of the register-block part of the failed-peer mask patch
# (yosys -c eco/patch/synth.tcl), mapped like the base design
yosys -import
source flow/settings.tcl

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out $::env(AGR_PATCH_OUT)
set primary [lindex $vt_flavours 0]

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
set flop_lib $lib_dir/asap7sc7p5t_SEQ_${primary}VT_SS_nldm_220123.lib
set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

read_verilog -sv eco/patch/agr_eco_regs.v
hierarchy -check -top agr_eco_regs
synth -flatten -top agr_eco_regs -run :fine -noabc
synth -top agr_eco_regs -run fine: -noabc
yosys rename -wire
opt -purge
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
abc {*}$lib_args {*}$dont_use_args -D 1250
splitnets
opt_clean -purge
check -assert -mapped
tee -o $out.stat stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out.v
