# A buffer between each port and the logic, placed at the pin

proc buffer_master_of {inst} {
  set cells [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {![llength $cells]} {
    return 0
  }
  set cell [lindex $cells 0]
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

# ports whose net reaches a cell other than a buffer or an inverter; clock
# ports are left to the tree. A buffer that placement already put on a port
# is kept from the repairs, which would otherwise take it out again.
proc bare_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set buffers {}
    foreach iterm [$net getITerms] {
      if {![buffer_master_of [$iterm getInst]]} {
        lappend bare $bterm
        set buffers {}
        break
      }
      lappend buffers [$iterm getInst]
    }
    foreach buffer $buffers {
      $buffer setDoNotTouch 1
    }
  }
  return $bare
}

# An input's loads move behind the buffer; an output's port moves in front of it.
proc buffer_port {bterm master} {
  set block [ord::get_db_block]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $master ${name}_port_buffer]
  set buffered [odb::dbNet_create $block ${name}_port_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
  } else {
    $bterm disconnect
    $bterm connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED

  # repairs would take a lone buffer out again
  $buffer setDoNotTouch 1
}

proc buffer_bare_ports {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set bare [bare_ports]
  foreach bterm $bare {
    buffer_port $bterm $master
  }
  return [llength $bare]
}
