# Cone comparison between the patched synthesis and the routed database
# A net is named by the structure of its fan-in cone: gate class and input
# cones, with register outputs, macro outputs, clock gates, ports and
# constants as leaves. Buffers and inverter pairs are transparent, and
# commutative inputs are sorted, so sizing, buffering, pin swaps and the
# hold buffers of the flow do not change a name.

interp recursionlimit {} 20000

proc plain {name} {
  return [string map {\\ {}} [string trim $name]]
}

# Register name without the synthesis suffix of its kind of flop
proc register_key {name} {
  return [regsub {\$_.*$} $name {}]
}

proc cell_class {master} {
  return [regsub {x[0-9p]+f?_ASAP7_75t_\w+$} $master {}]
}

proc is_buffer_class {class} {
  return [expr {$class eq "BUF" || [string match HB* $class]}]
}

proc is_flop_class {class} {
  return [expr {$class in {DFFHQN SDFH DFFHQ DFFLQN}}]
}

# Input groups of a gate, for sorting: every input of a symmetric gate is
# one group; AO, OA, AOI and OAI cells group by pin letter and may swap
# whole groups; other cells keep their pin order.
proc cone_key {class pins} {
  if {[regexp {^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)\d*$} $class]} {
    return "$class|[join [lsort [dict values $pins]] ,]"
  }
  set groups {}
  foreach pin [lsort [dict keys $pins]] {
    dict lappend groups [regsub {\d+$} $pin {}] [dict get $pins $pin]
  }
  set parts {}
  dict for {letter members} $groups {
    lappend parts [join [lsort $members] ,]
  }
  if {[regexp {^(AO|OA|AOI|OAI)\d+$} $class]} {
    set parts [lsort $parts]
  }
  return "$class|[join $parts ;]"
}

# One number per distinct key, shared by both netlists
set cone_ids {}
set cone_keys {}
proc cone_id {key} {
  global cone_ids cone_keys
  if {![dict exists $cone_ids $key]} {
    dict set cone_ids $key [dict size $cone_ids]
    lappend cone_keys $key
  }
  return [dict get $cone_ids $key]
}

proc gate_id {class pins} {
  global cone_keys
  if {$class eq "INV"} {
    set inner [lindex $cone_keys [dict get $pins A]]
    if {[string match INV|* $inner]} {
      return [string range $inner 4 end]
    }
  }
  return [cone_id [cone_key $class $pins]]
}

# Patched synthesis netlist
# syn_cell(NAME) master, syn_pins(NAME) pin-net list, syn_driver(NET) cell and
# pin, syn_loads(NET) cell-pin pairs, syn_inputs and syn_outputs the port bits.
proc read_synth {file} {
  global syn_cell syn_pins syn_driver syn_loads syn_inputs syn_outputs
  array unset syn_cell
  array unset syn_pins
  array unset syn_driver
  array unset syn_loads
  set syn_inputs {}
  set syn_outputs {}
  set handle [open $file r]
  set cell ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^  (input|output) (?:\[(\d+):(\d+)\] )?(\S+);$} $line -> direction high low port]} {
      if {$high eq ""} {
        set bits [list $port]
      } else {
        set bits {}
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend bits "$port\[$bit\]"
        }
      }
      if {$direction eq "input"} {
        lappend syn_inputs {*}$bits
      } else {
        lappend syn_outputs {*}$bits
      }
    } elseif {[regexp {^  (\w+) (\S+) +\($} $line -> master name]} {
      set cell [plain $name]
      set syn_cell($cell) $master
      set syn_pins($cell) {}
    } elseif {$cell ne "" && [regexp {^    \.(\w+)\((.*)\),?$} $line -> pin net]} {
      if {[regexp {^\{(.*)\}$} $net -> items]} {
        set bits {}
        foreach item [split [string trim $items] ,] {
          set item [string trim $item]
          if {[regexp {^([^\\]\S*)\[(\d+):(\d+)\]$} $item -> vector high low]} {
            for {set bit $high} {$bit >= $low} {incr bit -1} {
              lappend bits "$vector\[$bit\]"
            }
          } else {
            lappend bits [plain $item]
          }
        }
        set index [llength $bits]
        foreach bit $bits {
          incr index -1
          lappend syn_pins($cell) "$pin\[$index\]" $bit
        }
      } else {
        lappend syn_pins($cell) $pin [plain $net]
      }
    } elseif {[string match "  );" $line]} {
      set cell ""
    } elseif {[string match "  assign *" $line]} {
      error "synthesis netlist: assign statements are not read: $line"
    }
  }
  close $handle

  set db [ord::get_db]
  foreach cell [array names syn_cell] {
    set master [$db findMaster $syn_cell($cell)]
    if {$master eq "NULL"} {
      error "synthesis netlist: no master $syn_cell($cell)"
    }
    foreach {pin net} $syn_pins($cell) {
      set mterm [$master findMTerm $pin]
      if {[$mterm getIoType] eq "OUTPUT"} {
        set syn_driver($net) [list $cell $pin]
      } else {
        lappend syn_loads($net) [list $cell $pin]
      }
    }
  }
}

proc synth_leaf {net} {
  global syn_cell syn_driver syn_inputs
  if {$net in {1'h0 1'b0}} {
    return C0
  }
  if {$net in {1'h1 1'b1}} {
    return C1
  }
  if {![info exists syn_driver($net)]} {
    if {$net in $syn_inputs} {
      return "P|$net"
    }
    return "U|$net"
  }
  lassign $syn_driver($net) cell pin
  set class [cell_class $syn_cell($cell)]
  if {[is_flop_class $class]} {
    return "F|[register_key $cell]"
  }
  if {$class eq "ICG"} {
    return "G|$cell"
  }
  if {[string match fakeram* $syn_cell($cell)]} {
    return "M|$cell|$pin"
  }
  if {$class eq "TIELO"} {
    return C0
  }
  if {$class eq "TIEHI"} {
    return C1
  }
  return ""
}

# Cone number of a synthesis net
proc synth_id {net} {
  global syn_id syn_cell syn_pins syn_driver
  if {[info exists syn_id($net)]} {
    return $syn_id($net)
  }
  set leaf [synth_leaf $net]
  if {$leaf ne ""} {
    return [set syn_id($net) [cone_id $leaf]]
  }
  lassign $syn_driver($net) cell
  set class [cell_class $syn_cell($cell)]
  set pins {}
  foreach {pin input} $syn_pins($cell) {
    if {[info exists syn_driver($input)] && [lindex $syn_driver($input) 0] eq $cell} continue
    if {$input eq $net} continue
    dict set pins $pin [synth_id $input]
  }
  if {[is_buffer_class $class]} {
    return [set syn_id($net) [lindex [dict values $pins] 0]]
  }
  return [set syn_id($net) [gate_id $class $pins]]
}

# Routed database
# Copies of a register that synthesis merged read as the merged one.
set leaf_alias {}
proc db_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc db_leaf {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "P|[plain [$bterm getName]]"
    }
  }
  set driver [db_driver $net]
  if {$driver eq "NULL"} {
    return "U|[plain [$net getName]]"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set class [cell_class $master]
  if {[is_flop_class $class]} {
    set key [register_key [plain [$inst getName]]]
    if {[dict exists $::leaf_alias $key]} {
      set key [dict get $::leaf_alias $key]
    }
    return "F|$key"
  }
  if {$class eq "ICG"} {
    return "G|[plain [$inst getName]]"
  }
  if {[[$inst getMaster] isBlock]} {
    return "M|[plain [$inst getName]]|[[$driver getMTerm] getName]"
  }
  if {$class eq "TIELO"} {
    return C0
  }
  if {$class eq "TIEHI"} {
    return C1
  }
  return ""
}

# Cone number of a database net, by net id
proc db_id {net} {
  global db_id_of
  set key [$net getId]
  if {[info exists db_id_of($key)]} {
    return $db_id_of($key)
  }
  set leaf [db_leaf $net]
  if {$leaf ne ""} {
    return [set db_id_of($key) [cone_id $leaf]]
  }
  set driver [db_driver $net]
  set inst [$driver getInst]
  set class [cell_class [[$inst getMaster] getName]]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
    set input [$iterm getNet]
    if {$input eq "NULL"} {
      dict set pins [[$iterm getMTerm] getName] [cone_id "U|open"]
    } else {
      dict set pins [[$iterm getMTerm] getName] [db_id $input]
    }
  }
  if {[is_buffer_class $class]} {
    return [set db_id_of($key) [lindex [dict values $pins] 0]]
  }
  return [set db_id_of($key) [gate_id $class $pins]]
}

# Random simulation
# Both netlists are simulated on the same random leaf values, sim_width
# patterns at a time, to tell a real change from a restructured cone.
set sim_width 4096
set sim_all [expr {(1 << $sim_width) - 1}]
set sim_leaf {}
expr {srand(20261221)}

proc sim_random {} {
  global sim_width
  set value 0
  for {set bit 0} {$bit < $sim_width} {incr bit 30} {
    set value [expr {($value << 30) | int(rand() * (1 << 30))}]
  }
  return [expr {$value & $::sim_all}]
}

# In the old mode every new register reads as reset: its QN is high.
set sim_old_mode 0
set new_leaves {}
proc sim_leaf_value {leaf} {
  global sim_leaf sim_all sim_old_mode new_leaves
  if {$sim_old_mode && [dict exists $new_leaves $leaf]} {
    return $sim_all
  }
  if {$leaf eq "C0"} {
    return 0
  }
  if {$leaf eq "C1"} {
    return $sim_all
  }
  if {![dict exists $sim_leaf $leaf]} {
    dict set sim_leaf $leaf [sim_random]
  }
  return [dict get $sim_leaf $leaf]
}

# Function of a gate on pin values
proc sim_gate {class pins} {
  global sim_all
  set inverted 0
  set base $class
  if {[regexp {^(AO|OA)(\d+)I?$} $class -> kind]} {
    set inverted [string match *I $class]
    set groups {}
    foreach pin [lsort [dict keys $pins]] {
      dict lappend groups [regsub {\d+$} $pin {}] [dict get $pins $pin]
    }
    set result [expr {$kind eq "AO" ? 0 : $sim_all}]
    dict for {letter members} $groups {
      set term [expr {$kind eq "AO" ? $sim_all : 0}]
      foreach value $members {
        set term [expr {$kind eq "AO" ? $term & $value : $term | $value}]
      }
      set result [expr {$kind eq "AO" ? $result | $term : $result & $term}]
    }
    return [expr {$inverted ? $result ^ $sim_all : $result}]
  }
  if {[regexp {^AOI(\d+)$} $class]} {
    return [expr {[sim_gate AO[string range $class 3 end] $pins] ^ $sim_all}]
  }
  if {[regexp {^OAI(\d+)$} $class]} {
    return [expr {[sim_gate OA[string range $class 3 end] $pins] ^ $sim_all}]
  }
  set values [dict values $pins]
  switch -regexp -matchvar match -- $class {
    {^(INV)$} { return [expr {[lindex $values 0] ^ $sim_all}] }
    {^(BUF|HB\d*)$} { return [lindex $values 0] }
    {^(N?)AND\d+$} {
      set result $sim_all
      foreach value $values { set result [expr {$result & $value}] }
      return [expr {[lindex $match 1] eq "N" ? $result ^ $sim_all : $result}]
    }
    {^(N?)OR\d+$} {
      set result 0
      foreach value $values { set result [expr {$result | $value}] }
      return [expr {[lindex $match 1] eq "N" ? $result ^ $sim_all : $result}]
    }
    {^XOR2$} { return [expr {[lindex $values 0] ^ [lindex $values 1]}] }
    {^XNOR2$} { return [expr {[lindex $values 0] ^ [lindex $values 1] ^ $sim_all}] }
    {^MAJ(I?)$} {
      lassign $values a b c
      set result [expr {($a & $b) | ($a & $c) | ($b & $c)}]
      return [expr {[lindex $match 1] eq "I" ? $result ^ $sim_all : $result}]
    }
  }
  error "no simulation model for cell class $class"
}

proc synth_sim {net} {
  global syn_sim syn_sim_old syn_cell syn_pins syn_driver sim_old_mode
  if {$sim_old_mode} {
    upvar 0 syn_sim_old syn_sim
  }
  if {[info exists syn_sim($net)]} {
    return $syn_sim($net)
  }
  set leaf [synth_leaf $net]
  if {$leaf ne ""} {
    return [set syn_sim($net) [sim_leaf_value $leaf]]
  }
  lassign $syn_driver($net) cell
  set pins {}
  foreach {pin input} $syn_pins($cell) {
    if {$input eq $net} continue
    dict set pins $pin [synth_sim $input]
  }
  return [set syn_sim($net) [sim_gate [cell_class $syn_cell($cell)] $pins]]
}

proc db_sim {net} {
  global db_sim_of
  set key [$net getId]
  if {[info exists db_sim_of($key)]} {
    return $db_sim_of($key)
  }
  set leaf [db_leaf $net]
  if {$leaf ne ""} {
    return [set db_sim_of($key) [sim_leaf_value $leaf]]
  }
  set inst [[db_driver $net] getInst]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
    set input [$iterm getNet]
    dict set pins [[$iterm getMTerm] getName] [expr {$input eq "NULL" ? [sim_leaf_value U|open] : [db_sim $input]}]
  }
  return [set db_sim_of($key) [sim_gate [cell_class [[$inst getMaster] getName]] $pins]]
}

# Leaves of a cone, for the check that a new register or port is read
proc synth_leaves {net {seen {}}} {
  global syn_leaves syn_cell syn_pins syn_driver
  if {[info exists syn_leaves($net)]} {
    return $syn_leaves($net)
  }
  set leaf [synth_leaf $net]
  if {$leaf ne ""} {
    return [set syn_leaves($net) [list $leaf]]
  }
  lassign $syn_driver($net) cell
  set leaves {}
  foreach {pin input} $syn_pins($cell) {
    if {$input eq $net} continue
    lappend leaves {*}[synth_leaves $input]
  }
  return [set syn_leaves($net) [lsort -unique $leaves]]
}

proc db_leaves {net} {
  global db_leaves_of
  set key [$net getId]
  if {[info exists db_leaves_of($key)]} {
    return $db_leaves_of($key)
  }
  set leaf [db_leaf $net]
  if {$leaf ne ""} {
    return [set db_leaves_of($key) [list $leaf]]
  }
  set inst [[db_driver $net] getInst]
  set leaves {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
    set input [$iterm getNet]
    if {$input ne "NULL"} {
      lappend leaves {*}[db_leaves $input]
    }
  }
  return [set db_leaves_of($key) [lsort -unique $leaves]]
}

# A database net and a synthesis net compute the same function: same cone
# number, or the same leaves and the same values on every pattern
proc same_function {db_net synth_net} {
  if {[db_id $db_net] == [synth_id $synth_net]} {
    return 1
  }
  set available [db_leaves $db_net]
  foreach leaf [synth_leaves $synth_net] {
    if {[lsearch -sorted $available $leaf] < 0} {
      return 0
    }
  }
  return [expr {[db_sim $db_net] == [synth_sim $synth_net]}]
}

proc forget_database_cones {} {
  global db_id_of db_sim_of db_leaves_of
  array unset db_id_of
  array unset db_sim_of
  array unset db_leaves_of
}

# Synthesis net with every new register at reset
proc synth_sim_old {net} {
  global sim_old_mode
  set sim_old_mode 1
  set value [synth_sim $net]
  set sim_old_mode 0
  return $value
}

# Database nets by simulated value
proc index_signatures {} {
  global block db_by_sig
  array unset db_by_sig
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[db_driver $net] eq "NULL" && [llength [$net getBTerms]] == 0} continue
    lappend db_by_sig([db_sim $net]) $net
  }
}

# Database nets of a value with exactly the given leaves
proc nets_with_function {value leaves} {
  global db_by_sig
  set found {}
  if {[info exists db_by_sig($value)]} {
    foreach net $db_by_sig($value) {
      if {[db_leaves $net] eq $leaves} {
        lappend found $net
      }
    }
  }
  return $found
}
