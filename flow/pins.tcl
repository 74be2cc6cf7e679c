# Pin placement from the pin order document
# Expects the floorplan variables: core_left, core_right, core_bottom,
# core_top, tile_x, macro_halo.

proc read_pin_order {file} {
  set handle [open $file r]
  set lines [split [read $handle] "\n"]
  close $handle
  set edge ""
  set order {}
  set previous ""
  foreach line $lines {
    if {[regexp {^-+$} $line] && [regexp {^(South|North|West|East) edge$} $previous -> side]} {
      set edge [string tolower $side]
      dict set order $edge {}
    } elseif {$edge ne "" && [regexp {^(\w+)\s{2,}(\S.*)$} $line -> bundle text] && $bundle ne "bundle"} {
      foreach item [split $text ","] {
        set item [string trim $item]
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> base first last]} {
          set step [expr {$last >= $first ? 1 : -1}]
          for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            dict lappend order $edge "$base\[$bit\]"
          }
        } else {
          dict lappend order $edge $item
        }
      }
    }
    set previous $line
  }
  return $order
}

# Free stretches of a side edge, where no macro reaches the edge
proc free_spans {side low high} {
  global macro_halo core_left core_right
  set spans [list [list $low $high]]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    if {$side eq "west" && $left > $core_left + $macro_halo} continue
    if {$side eq "east" && $right < $core_right - $macro_halo} continue
    set cut_low [expr {[$box yMin] / double($dbu) - $macro_halo}]
    set cut_high [expr {[$box yMax] / double($dbu) + $macro_halo}]
    set kept {}
    foreach span $spans {
      lassign $span a b
      if {$cut_high <= $a || $cut_low >= $b} {
        lappend kept $span
        continue
      }
      if {$cut_low > $a} { lappend kept [list $a $cut_low] }
      if {$cut_high < $b} { lappend kept [list $cut_high $b] }
    }
    set spans $kept
  }
  return $spans
}

# Evenly spaced positions over a list of spans, snapped to tracks
proc spread {count spans offset pitch} {
  set total 0.0
  foreach span $spans {
    set total [expr {$total + [lindex $span 1] - [lindex $span 0]}]
  }
  set step [expr {$total / $count}]
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {($index + 0.5) * $step}]
    foreach span $spans {
      lassign $span a b
      if {$along <= $b - $a} {
        set position [expr {$a + $along}]
        break
      }
      set along [expr {$along - ($b - $a)}]
    }
    lappend positions [expr {round(($position - $offset) / $pitch) * $pitch + $offset}]
  }
  return $positions
}

set pin_order [read_pin_order $pin_order_file]

# Every port exactly once
set listed {}
dict for {edge pins} $pin_order {
  foreach pin $pins {
    if {[dict exists $listed $pin]} {
      error "pin order: $pin is listed twice"
    }
    dict set listed $pin $edge
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $listed [$bterm getName]]} {
    error "pin order: port [$bterm getName] is not listed"
  }
  dict unset listed [$bterm getName]
}
if {[dict size $listed] > 0} {
  error "pin order: no port named [dict keys $listed]"
}

# M5 tracks run every 0.048 um from 0.012, M4 tracks likewise in y
set die_top [expr {$core_top + $core_margin}]
set die_right [expr {$core_right + $core_margin}]
set edges [dict create \
  south [list $pin_layer_vertical [list [list $core_left $core_right]]] \
  north [list $pin_layer_vertical [list [list $tile_x $core_right]]] \
  west  [list $pin_layer_horizontal [free_spans west $core_bottom $core_top]] \
  east  [list $pin_layer_horizontal [free_spans east $core_bottom $core_top]]]
dict for {edge setting} $edges {
  lassign $setting layer spans
  set pins [dict get $pin_order $edge]
  set positions [spread [llength $pins] $spans 0.012 0.048]
  foreach pin $pins position $positions {
    switch $edge {
      south { set location [list $position 0] ; set size {0.024 0.2} }
      north { set location [list $position $die_top] ; set size {0.024 0.2} }
      west  { set location [list 0 $position] ; set size {0.2 0.024} }
      east  { set location [list $die_right $position] ; set size {0.2 0.024} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}
