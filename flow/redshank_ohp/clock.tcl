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
