# Scan: flop swap after the floorplan and chains stitched by place after global placement
#
# The kit's scan flops (SDFH, SDFL) have only QN and no asynchronous reset, so
# every plain flop with QN gets the twin of its own size and threshold, and
# the chains invert from one flop to the next.

proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[RLS]+)$} $master_name -> edge size suffix]} {
    return SDF${edge}x${size}_$suffix
  }
  return {}
}

proc swap_scan_flops {scan_enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet $scan_enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq {}} {
      continue
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      error "no scan twin $twin in the libraries"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  return $swapped
}

# The port whose clock reaches a flop, through clock gates, buffers and inverters.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return {}
    }
  }
  return {}
}

# The flop or port that drives a data pin, past buffers and inverters.
proc data_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} {
        continue
      }
      set inst [$candidate getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set iterm [$inst findITerm A]
        break
      }
      return [list cell $inst]
    }
  }
  return {}
}

# A flop that takes its data straight from a port, a block or another clock's
# flop is the first stage of a synchroniser, or captures like one; no chain
# ends there.
proc first_stage {flop domain_of} {
  lassign [data_source [$flop findITerm D]] kind what
  if {$kind eq "port"} {
    return 1
  }
  if {$kind ne "cell"} {
    return 0
  }
  if {[[$what getMaster] isBlock]} {
    return 1
  }
  set name [$what getName]
  if {[dict exists $domain_of $name]} {
    return [expr {[dict get $domain_of $name] ne [dict get $domain_of [$flop getName]]}]
  }
  return 0
}

# A flop whose output reaches a port, past buffers and inverters, is a port
# register; the scan output's wire stays off its path too.
proc port_register {flop} {
  set queue [list [[$flop findITerm QN] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

proc chain_end_allowed {flop domain_of} {
  return [expr {![first_stage $flop $domain_of] && ![port_register $flop]}]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Orders flops along a path that sweeps the die in columns, up one and down the
# next, so that each link of a chain is short.
proc sweep_order {flops column_width} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {int($x / ($column_width * $dbu))}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $x $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Splits the flops of one clock into equal chains in sweep order, and moves a
# first stage or a port register off the end of each chain.
proc plan_chains {flops count domain_of column_width} {
  set ordered [sweep_order $flops $column_width]
  set total [llength $ordered]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set chain [lrange $ordered $first $last]
    set end [expr {[llength $chain] - 1}]
    while {$end > 0 && ![chain_end_allowed [lindex $chain $end] $domain_of]} {
      incr end -1
    }
    if {$end < [llength $chain] - 1} {
      set tail [lindex $chain $end]
      set chain [lreplace $chain $end $end]
      lappend chain $tail
    }
    lappend chains $chain
  }
  return $chains
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_scan"]
    $bterm connect $net
  }
  return $net
}

# A net that nothing reads any more goes, with the buffers and tie cell that drove it.
proc remove_dead_net {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set next "NULL"
    if {$driver ne {}} {
      set master [[$driver getMaster] getName]
      if {![regexp {^(TIE|BUF)} $master]} {
        return
      }
      if {[string match BUF* $master]} {
        set next [[$driver findITerm A] getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# The scan output port leaves its tie for a buffer beside the last flop of
# the chain, which keeps the port's wire off the flop's own paths.
proc connect_scan_out {name flop buffer_master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_net $old
  }
  set net [odb::dbNet_create $block $name]
  $bterm connect $net
  # no brackets in the name, which a SPEF reader takes for a bus index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "[string map {[ _ ] {}} $name]_buffer"]
  lassign [$flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$flop findITerm QN] getNet]
  [$buffer findITerm Y] connect $net
}

proc stitch_chain {chain scan_in scan_out buffer_master} {
  set previous [port_net $scan_in]
  foreach flop $chain {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $previous
    }
  }
  connect_scan_out $scan_out [lindex $chain end] $buffer_master
}

# The clock that times a flop, by the constraints; by its tree where they give none.
proc flop_clock {flop} {
  set pin [sta::find_pin "[$flop getName]/CLK"]
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_property $clock name]
  }
  if {[llength $names] == 1} {
    return [lindex $names 0]
  }
  return [clock_root [$flop findITerm CLK]]
}

# chains: a dict of clock to the chain numbers of that clock
proc stitch_scan_chains {chains port_format_in port_format_out column_width buffer_master} {
  set domain_of {}
  set by_clock {}
  foreach flop [scan_flops] {
    set root [flop_clock $flop]
    dict set domain_of [$flop getName] $root
    dict lappend by_clock $root $flop
  }
  foreach root [dict keys $by_clock] {
    if {![dict exists $chains $root]} {
      error "[llength [dict get $by_clock $root]] scan flops on clock '$root', which owns no chain"
    }
  }
  set report {}
  dict for {root numbers} $chains {
    if {![dict exists $by_clock $root]} {
      error "no scan flops on clock $root"
    }
    set planned [plan_chains [dict get $by_clock $root] [llength $numbers] $domain_of $column_width]
    foreach number $numbers chain $planned {
      stitch_chain $chain [format $port_format_in $number] [format $port_format_out $number] $buffer_master
      lappend report [list $number $root [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }
  }
  return $report
}

# The scan input that a net reaches, past repair buffers, or {}.
proc next_scan_input {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

# Follows a chain from its scan input and returns its length; fails where it
# breaks or ends elsewhere than on its scan output.
proc trace_chain {scan_in scan_out} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  while {[set flop [next_scan_input $net]] ne {}} {
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$length > 1000000} {
      error "chain from $scan_in loops"
    }
  }
  set outputs [list $net]
  while {[llength $outputs]} {
    set net [lindex $outputs 0]
    set outputs [lrange $outputs 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_out} {
        return $length
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend outputs [[$inst findITerm Y] getNet]
      }
    }
  }
  error "chain from $scan_in breaks after $length flops"
}
