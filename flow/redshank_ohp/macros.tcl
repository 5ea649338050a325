# Top: partitions, memory columns, PM banks and clock muxes on the designed floorplan

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_floorplan

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

# the macro on the other end of a partition pin
proc macro_behind {inst pin} {
  foreach iterm [[net_of $inst $pin] getITerms] {
    set other [$iterm getInst]
    if {$other ne $inst && [[$other getMaster] isBlock]} {
      return $other
    }
  }
  error "no macro behind [$inst getName]/$pin"
}

# the port number of a partition, from the framer port that it takes
proc port_number {inst} {
  foreach bterm [[net_of $inst igi_valid] getBTerms] {
    if {[regexp {^igi([0-9]+)_valid$} [$bterm getName] -> port]} {
      return $port
    }
  }
  error "[$inst getName] takes no framer port"
}

# Rows in a channel or beside a narrow column macro would only hold taps: cut them out.
proc cut_rows {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cut_x1 [expr {round($x1 * $dbu)}]
  set cut_x2 [expr {round($x2 * $dbu)}]
  set cut_y1 [expr {round($y1 * $dbu)}]
  set cut_y2 [expr {round($y2 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cut_y1 || [$box yMin] >= $cut_y2 || [$box xMax] <= $cut_x1 || [$box xMin] >= $cut_x2} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x0 [$box xMin]
    set x_end [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set left [expr {($cut_x1 - $x0) / $width}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $left $width
    }
    set start [expr {$x0 + int(ceil(double($cut_x2 - $x0) / $width)) * $width}]
    set right [expr {($x_end - $start) / $width}]
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $right $width
    }
  }
}

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# partitions and their columns
set sizes [column_sizes]
set partitions [instances_of ohp_port]
if {[llength $partitions] != $fp::ports} {
  error "[llength $partitions] partitions, not $fp::ports"
}
foreach inst $partitions {
  set port [port_number $inst]
  lassign [fp::partition $port] x y orient
  place_fixed $inst $x $y $orient

  set kinds {}
  foreach {bus kind macro_bus} $fp::memory_pins {
    if {![dict exists $kinds $kind]} {
      dict set kinds $kind [macro_behind $inst $bus]
    }
  }
  foreach placed [fp::column_macros $port $sizes] {
    lassign $placed kind mx my morient
    place_fixed [dict get $kinds $kind] $mx $my $morient
  }

  # the channel holds no cells, and nor does the column's own box
  set pin_x [fp::column_pin_x $port]
  set edge_x [expr {$orient eq "R0" ? $x + $fp::part_width : $x}]
  set far_x [expr {$orient eq "R0" ? $pin_x + $fp::column_width : $pin_x - $fp::column_width}]
  set xs [lsort -real [list $edge_x $far_x]]
  cut_rows [lindex $xs 0] $y [lindex $xs 1] [expr {$y + $fp::part_height}]
}

# PM banks, by the index in their name
set banks [instances_of fakeram7_256x256]
foreach inst $banks {
  if {![regexp {pm_bank([0-9]+)} [$inst getName] -> pair]} {
    error "cannot tell the pair of [$inst getName]"
  }
  lassign [fp::bank $pair] x y orient
  place_fixed $inst $x $y $orient
}

# The backward table's abstract leaves M4 free in a 0.1 um strip along its
# pin edge, where the other memories' obstruction reaches the edge. The router
# dropped vias from M5 into that strip, beside the pins and the supply
# stripes' ends, and could not keep their spacing (run r20). V4 is blocked
# over the strip, so that these pins are reached on M4 from the channel.
proc block_pin_edge_vias {inst} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set strip {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M4"} {
      set strip [expr {$strip eq {} ? [$box xMin] : min($strip, [$box xMin])}]
    }
  }
  if {$strip eq {} || $strip == 0} {
    return
  }
  set outline [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$outline xMax] - $strip}]
    set x2 [$outline xMax]
  } else {
    set x1 [$outline xMin]
    set x2 [expr {[$outline xMin] + $strip}]
  }
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer V4] $x1 [$outline yMin] $x2 [$outline yMax]
  puts "[$inst getName]: V4 blocked over its [expr {$strip / 1000.0}] um pin-edge strip"
}
foreach master $macro_masters {
  foreach inst [instances_of $master] {
    block_pin_edge_vias $inst
  }
}

# clock muxes, fixed beside the clock pins that they feed
source [file join [file dirname [info script]] clock.tcl]
place_clock_muxes

# The top's own units are left to timed placement: fenced beside what they
# serve (PM slices between their columns, crossings in the band over their
# partition), they lengthened the wires of the register bus and slowed it.

lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

save_stage 3_macros
