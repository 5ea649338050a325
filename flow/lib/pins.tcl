# Pin placement along the die edges, in an order that the level gives

proc track_coordinates {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

# the bits of a bus port, lowest first, or the port itself
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]$" $bterm_name -> index]} {
      lappend bits [list $index $bterm_name]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc expand_ports {groups} {
  set names {}
  foreach group $groups {
    foreach bus $group {
      lappend names {*}[port_bits $bus]
    }
  }
  return $names
}

# bus bits side by side: a[0] b[0] a[1] b[1] ..
proc interleave {args} {
  set lists {}
  foreach bus $args {
    lappend lists [port_bits $bus]
  }
  set names {}
  set longest 0
  foreach bits $lists {
    set longest [expr {max($longest, [llength $bits])}]
  }
  for {set i 0} {$i < $longest} {incr i} {
    foreach bits $lists {
      if {$i < [llength $bits]} {
        lappend names [lindex $bits $i]
      }
    }
  }
  return $names
}

# the free track nearest a coordinate, searched outward from it
proc free_track {coordinates want used_name layer} {
  upvar $used_name used
  set count [llength $coordinates]
  set below [lsearch -sorted -integer -bisect $coordinates $want]
  set above [expr {$below + 1}]
  while {$below >= 0 || $above < $count} {
    set low [expr {$below >= 0 ? [lindex $coordinates $below] : {}}]
    set high [expr {$above < $count ? [lindex $coordinates $above] : {}}]
    if {$low ne {} && ($high eq {} || $want - $low <= $high - $want)} {
      if {![info exists used($layer,$low)]} {
        return $low
      }
      incr below -1
    } else {
      if {![info exists used($layer,$high)]} {
        return $high
      }
      incr above
    }
  }
  error "no free track on $layer"
}

# One pin on the south or north edge, on the free track of its layer nearest x;
# each edge keeps its own record of the tracks taken.
proc place_edge_pin {edge name layer x} {
  global pin_tracks pin_used
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set y [expr {double($edge eq "south" ? [$die yMin] : [$die yMax]) / $dbu}]
  if {![info exists pin_tracks($layer)]} {
    set pin_tracks($layer) [track_coordinates $layer]
  }
  set track [free_track $pin_tracks($layer) [expr {round($x * $dbu)}] pin_used $edge,$layer]
  set pin_used($edge,$layer,$track) 1
  place_pin -pin_name $name -layer $layer -location [list [expr {double($track) / $dbu}] $y] -force_to_die_boundary
}

# Spreads the pins evenly from x_from to x_to on the south or north edge,
# taking the layers in turn.
proc place_edge_pins {edge names layers x_from x_to} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($x_to - $x_from) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_edge_pin $edge $name $layer [expr {$x_from + ($index + 0.5) * $step}]
    incr index
  }
}

# one pin at a given height of the east or west edge
proc place_side_pin {edge name layer y} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
  place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] $y] -force_to_die_boundary
}

# Spreads pins evenly from y_from to y_to on the east or west edge, layers in turn.
proc place_side_pins {edge names layers y_from y_to} {
  set count [llength $names]
  set step [expr {($y_to - $y_from) / max($count, 1)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_side_pin $edge $name $layer [expr {$y_from + ($index + 0.5) * $step}]
    incr index
  }
}

proc unplaced_pins {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
