# Top: delay on the scan_clk trunk ahead of the port muxes, so that in shift
# the leaves of the port trees arrive with those of reg_clk

# the clock port behind a net, through the buffers of a tree
proc clock_source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# the port clock muxes: {mux side port}, each found from the clock port behind
# its functional input
proc port_clock_muxes {} {
  set found {}
  foreach mux [instances_of OA222*] {
    foreach iterm [$mux getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[regexp {^(rx|tx)_clk_([0-9]+)$} [clock_source_port [$iterm getNet]] -> side port]} {
        lappend found $mux $side $port
        break
      }
    }
  }
  return $found
}

# the partition's clock pin of a port tree
proc port_clock_pin {side port} {
  return u_port$port/${side}_clk
}

# mean shift arrival at the top's own flops, nearly all of them on reg_clk's tree
proc top_leaf_mean {scene} {
  set pins [dict get [::clock_arrival::sinks scan_clk] $scene]
  return [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
}

# One delay cell ahead of the mux's scan inputs, or ahead of the last cell put there; returns its name.
proc delay_scan_input {mux master} {
  set loads {}
  foreach iterm [$mux getITerms] {
    set name [$mux getName]/[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [sta::is_clock [sta::find_pin $name]]} {
      lappend loads $name
    }
  }
  lassign [box_centre [$mux getBBox]] x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell $master -load_pins $loads -load_pins_on_diff_nets \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + $::fp::row}]] \
    -buffer_name scan_delay -net_name scan_delay]
  return [get_full_name $buffer]
}

# Delay cells ahead of each port mux until its partition's clock pin comes
# within a cell's delay of offset_ps of the top's flops (negative: ahead of
# them), an rx pin rx_lead_ps further ahead, in rounds of measure and insert;
# refresh brings the parasitics up to date ahead of each measure. Returns the
# delay cells added.
proc balance_scan_pins {scene master step_ps offset_ps rx_lead_ps rounds refresh} {
  set muxes [port_clock_muxes]
  set added {}
  for {set round 1} {$round <= $rounds} {incr round} {
    eval $refresh
    set target [top_leaf_mean $scene]
    foreach {mux side port} $muxes {
      set pin [get_pins [port_clock_pin $side $port]]
      set arrival [pin_clock_arrival $pin $scene]
      set gap [expr {$target + $offset_ps - $arrival - ($side eq "rx" ? $rx_lead_ps : 0)}]
      set cells [expr {int(floor($gap / $step_ps))}]
      puts [format "scan clock pin u_port%d/%s_clk: %.1f ps, top %.1f ps, %d delay cells" $port $side $arrival $target [expr {max($cells, 0)}]]
      for {set i 0} {$i < $cells} {incr i} {
        lappend added [delay_scan_input $mux $master]
      }
    }
  }
  return $added
}

# Buffers of a clock tree whose output has no load, named by pattern; each
# goes with its output net, and its input net loses its wire so that it routes
# again. A parent left without a load goes in the next round. Returns their
# names.
proc remove_loadless_buffers {pattern} {
  set block [ord::get_db_block]
  set removed {}
  while 1 {
    set idle {}
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} {
        continue
      }
      set loads 0
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        lappend outputs $net
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            incr loads
          }
        }
        incr loads [llength [$net getBTerms]]
      }
      if {$loads == 0} {
        lappend idle $inst $outputs
      }
    }
    if {![llength $idle]} {
      return $removed
    }
    foreach {inst outputs} $idle {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      foreach net $outputs {
        odb::dbNet_destroy $net
      }
    }
  }
}
