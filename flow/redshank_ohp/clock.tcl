# Top: clock structure ahead of the trees

# the site nearest x in the row that holds y: {x y orientation} in database units
proc site_location {x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set want_y [expr {round($y * $dbu)}]
    if {$want_y < [$box yMin] || $want_y >= [$box yMax]} {
      continue
    }
    set site [expr {[[$row getSite] getWidth]}]
    set sx [expr {[$box xMin] + round((round($x * $dbu) - [$box xMin]) / double($site)) * $site}]
    if {$sx >= [$box xMin] && $sx < [$box xMax]} {
      return [list $sx [$box yMin] [$row getOrient]]
    }
  }
  error "no row at $x $y"
}

# Clock muxes: each port's two beside their partition's clock pins at the
# south edge, reg_clk's in the band at the middle of the strip. A mux is the
# cell that takes scan_clk and a functional clock pin.
proc place_clock_muxes {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set scan_net [[$block findBTerm scan_clk] getNet]
  set muxes {}
  foreach iterm [$scan_net getITerms] {
    set mux [$iterm getInst]
    if {[lsearch -exact $muxes $mux] >= 0} {
      continue
    }
    lappend muxes $mux
    set clock {}
    foreach input [$mux getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL" || [$input getNet] eq $scan_net} {
        continue
      }
      foreach bterm [[$input getNet] getBTerms] {
        if {[regexp {clk} [$bterm getName]]} {
          set clock [$bterm getName]
        }
      }
    }
    if {$clock eq {}} {
      continue
    }
    if {[regexp {^(rx|tx)_clk_([0-9]+)$} $clock -> side port]} {
      set target {}
      foreach pin [[[$mux findITerm Y] getNet] getITerms] {
        if {[[[$pin getInst] getMaster] getName] eq "ohp_port" && [[$pin getMTerm] getName] eq "${side}_clk"} {
          set target $pin
        }
      }
      if {$target eq {}} {
        error "$clock mux drives no partition clock pin"
      }
      set box [$target getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set lane [expr {$side eq "rx" ? 0.5 : 1.5}]
      set y [expr {[lindex [fp::core] 1] + $lane * $fp::row}]
    } else {
      lassign [fp::die] width height
      set x [expr {$width / 2}]
      set y [expr {[fp::band_y] + $fp::band / 2}]
    }
    lassign [site_location $x $y] sx sy orient
    $mux setOrient $orient
    $mux setLocation $sx $sy
    $mux setPlacementStatus FIRM
    puts "clock mux of $clock at [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}]"
  }
}

# buffers that repair put on a net and on the nets that they drive
proc scan_clock_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lappend found [$inst getName]
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[scan_clock_buffers [$out getNet]]
      }
    }
  }
  return $found
}

# takes the given clock pin of every instance of a master off its net: {inst net ...}
proc detach_clock_pins {master pin} {
  set detached {}
  foreach inst [instances_of $master] {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    $iterm disconnect
    lappend detached $inst $net
  }
  return $detached
}

# The leaf net of a built tree, one that drives registers alone, whose
# driver lies nearest the pin. A PM bank's clock pin stands about 45 um from
# the macro's centre, so the distance counts from the pin itself.
proc nearest_leaf_net {root pin} {
  lassign [box_centre [$pin getBBox]] px py
  set best {}
  set best_distance {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_register 0
    set drives_buffer 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock]} {
        set drives_register 1
      } elseif {[string match BUF* [$master getName]]} {
        set drives_buffer 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
    if {!$drives_register || $drives_buffer} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [box_centre [[$iterm getInst] getBBox]] dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$best eq {} || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq {}} {
    error "no register leaf under [$root getName]"
  }
  return $best
}

# rising clock arrival at a pin in ps, midway between early and late, per scene
proc pin_clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set found {}
  foreach {all early late} [regexp -all -inline {\^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    lappend found [expr {($early + $late) / 2.0}]
  }
  return [lindex $found 0]
}

# clock arrival at the partitions' clock pins and at the memories' clock pins
proc report_macro_arrivals {modes} {
  foreach mode $modes {
    set_mode $mode
    foreach {corner grade} [lrange $::scene_corners 0 1] {
      set scene [scene_name $mode $corner]
      foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set name [[$iterm getMTerm] getName]
          if {![regexp {^(rx_clk|tx_clk|clk|wclk|rclk)$} $name]} {
            continue
          }
          set pin [$inst getName]/$name
          puts "macro clock $scene [$master getName] $pin [pin_clock_arrival [get_pins $pin] $scene]"
        }
      }
    }
  }
  set_mode [lindex $modes 0]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
