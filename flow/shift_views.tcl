# Timing views for the shift mode, sourced after flow/setup.tcl.
# The kit's clock gate conditions its clock arcs on "(ENA) + (!ENA * SE)".
# In the shift mode test_mode holds the SRAM bypass gates' ENA at 1, and
# OpenSTA then passes no clock edge through them, so the bypass registers
# go untimed; the sign-off command reads the clock gates without that
# condition. These procs read copies of the kit's sequential libraries
# without it, written to a folder that the caller names.

# The kit's sequential libraries with the clock gates' arcs unconditioned,
# as copies under the build folder
proc ungated_sequential_library {source target} {
  set handle [open $source r]
  set text [read $handle]
  close $handle
  set condition {when : "(ENA) + (!ENA * SE)";}
  set count [regsub -all -line "^\\s*[string map {( \\( ) \\) + \\+ * \\* ! \\!} $condition]\\s*$" $text "" text]
  if {$count == 0} {
    error "shift_views: no clock gate condition found in $source"
  }
  file mkdir [file dirname $target]
  set handle [open $target w]
  puts -nonewline $handle $text
  close $handle
  return $count
}

proc read_shift_timing_views {folder} {
  global lib_dir vt_flavours macro_masters
  define_corners slow fast
  foreach {corner code} {slow SS fast FF} {
    foreach flavour $vt_flavours {
      set vt ${flavour}VT
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
      set name asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
      set copy $folder/$name
      set count [ungated_sequential_library $lib_dir/$name $copy]
      puts "shift_views: $name, $count clock gate arc conditions left out"
      read_liberty -corner $corner $copy
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

