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

# The memories of a port tree were balanced to the partition's inner leaves,
# so their clock pin stands for the leaves of the tree.
proc port_leaf_pin {side port} {
  return [dict get {rx u_sink_ctx%d.u_macro/clk tx u_src_ctx%d.u_macro/clk} $side]
}

# mean shift arrival at the top's own flops, nearly all of them on reg_clk's tree
proc top_leaf_mean {scene} {
  set pins [dict get [::clock_arrival::sinks scan_clk] $scene]
  return [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
}

# One delay cell ahead of the mux's scan inputs, or ahead of the last cell put there.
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
  return [insert_buffer -buffer_cell $master -load_pins $loads -load_pins_on_diff_nets \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + $::fp::row}]] \
    -buffer_name scan_delay -net_name scan_delay]
}

# Delay cells ahead of each port mux until its tree's leaves come within a
# cell's delay of lead_ps ahead of the top's flops, in three rounds of measure
# and insert. A partition's inputs take a leaf late by less than their own
# logic's delay, and its outputs one early by less than a flop's, so the
# leaves are aimed a little early.
proc balance_scan_leaves {scene master step_ps lead_ps} {
  set muxes [port_clock_muxes]
  set added 0
  foreach round {1 2 3} {
    estimate_parasitics -global_routing
    set target [top_leaf_mean $scene]
    foreach {mux side port} $muxes {
      set pin [get_pins [format [port_leaf_pin $side $port] $port]]
      set leaf [pin_clock_arrival $pin $scene]
      set gap [expr {$target - $lead_ps - $leaf}]
      set cells [expr {int(floor($gap / $step_ps))}]
      puts [format "scan leaves %s_clk_%d: %.1f ps, top %.1f ps, %d delay cells" $side $port $leaf $target [expr {max($cells, 0)}]]
      for {set i 0} {$i < $cells} {incr i} {
        delay_scan_input $mux $master
        incr added
      }
    }
  }
  return $added
}
