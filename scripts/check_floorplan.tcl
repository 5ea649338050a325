# Floorplan and scan checks of a placed partition and of the strip (PARTITION_DEF, TOP_DEF, FLOORPLAN_OVERRIDES)

# Targets
# The routed partition's cells fill 58% of its core. CI checks the placement,
# before the clock trees, repair and hold cells, which grew the cells from
# 3,450.9 to 3,781.5 um2 in run r15, so the placed target is 58% scaled by
# that growth. We allow 4 points either way.
set utilization_target [expr {0.58 * 3450.9 / 3781.5}]
set utilization_tolerance 0.04
set channel_limit 12.0
set partition_top_layer 6
set top_top_layer 7
set track_tolerance 0.05

set passed 0
set failed 0

proc report {name problems detail} {
  global passed failed
  if {[llength $problems]} {
    incr failed
    set shown [lrange $problems 0 4]
    if {[llength $problems] > 5} {
      lappend shown "and [expr {[llength $problems] - 5}] more"
    }
    puts "FAIL  $name: [join $shown {; }]"
  } else {
    incr passed
    puts "pass  $name: $detail"
  }
}

proc layer_number {name} {
  if {[regexp {^M([0-9]+)$} $name -> number]} {
    return $number
  }
  return 99
}

proc top_of_range {range} {
  return [layer_number [lindex [split $range -] end]]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# the flow's settings of a level, with the overrides of a test case on top
proc load_settings {level} {
  set ::env(LEVEL) $level
  set ::env(BUILD_DIR) build/$level
  uplevel #0 [list source flow/$level/setup.tcl]
  if {[info exists ::env(FLOORPLAN_OVERRIDES)] && $::env(FLOORPLAN_OVERRIDES) ne ""} {
    uplevel #0 [list source $::env(FLOORPLAN_OVERRIDES)]
  }
  return [dict create \
    signal_layers $::signal_layers clock_layers $::clock_layers \
    scan_chains $::scan_chains scan_in_format $::scan_in_format scan_out_format $::scan_out_format]
}

proc check_layer_settings {label top_layer} {
  set problems {}
  foreach {kind range} [list signal $::signal_layers clock $::clock_layers] {
    if {[top_of_range $range] > $top_layer} {
      lappend problems "$kind layers $range"
    }
  }
  report "$label routing layers" $problems "signals $::signal_layers, clocks $::clock_layers"
}

# The side of the die that a pin touches.
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box yMax] >= [$die yMax]} { return north }
    }
  }
  return none
}

proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  return $boxes
}

# Checks that every pin touches its side of the die and sits on an allowed layer.
# rules: {regexp side ...}, the first that matches a pin's name binds.
proc check_pin_sides {label rules top_layer} {
  set problems {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set want {}
    foreach {pattern side} $rules {
      if {[regexp $pattern $name]} {
        set want $side
        break
      }
    }
    incr count
    set side [pin_side $bterm]
    if {$want eq {}} {
      lappend problems "$name has no expected side"
    } elseif {$side ne $want} {
      lappend problems "$name on the $side side, not $want"
    }
    foreach box [pin_boxes $bterm] {
      if {[layer_number [[$box getTechLayer] getName]] > $top_layer} {
        lappend problems "$name on [[$box getTechLayer] getName]"
      }
    }
  }
  report "$label pin sides and layers" $problems "$count pins"
}

# The ports that a clock pin's signal comes from, through gates and buffers.
proc clock_sources {iterm} {
  global clock_source_cache
  set start [$iterm getNet]
  if {$start eq "NULL"} {
    return {}
  }
  if {[info exists clock_source_cache([$start getName])]} {
    return $clock_source_cache([$start getName])
  }
  set sources {}
  set todo [list $start]
  set seen {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend sources [$bterm getName]
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend todo [$input getNet]
        }
      }
    }
  }
  set clock_source_cache([$start getName]) [lsort -unique $sources]
  return $clock_source_cache([$start getName])
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

# What a net of a chain drives next, through buffers and inverters: {flop INSTANCE}, {port NAME} or {}.
proc next_in_chain {net out_name} {
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_flop $inst] && $pin eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend todo [output_net $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_name} {
        return [list port $out_name]
      }
    }
  }
  return {}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Follows each chain from its scan input port to its scan output port.
proc check_chains {label chains in_format out_format} {
  set block [ord::get_db_block]
  set on_chain {}
  set problems {}
  set counts {}
  set expected 0
  foreach {clock numbers} $chains {
    foreach number $numbers {
      incr expected
      set in_name [format $in_format $number]
      set out_name [format $out_format $number]
      set in [$block findBTerm $in_name]
      set out [$block findBTerm $out_name]
      if {$in eq "NULL" || $out eq "NULL"} {
        lappend problems "chain $number has no port $in_name or $out_name"
        continue
      }
      set net [$in getNet]
      set flops {}
      while {1} {
        if {$net eq "NULL"} {
          lappend problems "chain $number breaks after [llength $flops] flops"
          break
        }
        lassign [next_in_chain $net $out_name] kind next
        if {$kind eq "port"} {
          break
        }
        if {$kind ne "flop"} {
          lappend problems "chain $number breaks after [llength $flops] flops"
          break
        }
        set flop $next
        if {[dict exists $on_chain [$flop getName]]} {
          lappend problems "chain $number meets [$flop getName] a second time"
          break
        }
        dict set on_chain [$flop getName] $number
        lappend flops $flop
        set net [output_net $flop]
      }
      lappend counts "$number: [llength $flops]"
      if {![llength $flops]} {
        continue
      }

      # every flop of the chain in one tree, the one that the chain names
      foreach flop $flops {
        set sources [clock_sources [$flop findITerm CLK]]
        if {[lsearch -exact $sources $clock] < 0} {
          lappend problems "chain $number takes [$flop getName], clocked from $sources, not $clock"
          break
        }
      }

      # no chain ends on a synchroniser's first stage
      set last [lindex $flops end]
      if {[string match *stage1* [$last getName]]} {
        lappend problems "chain $number ends on the synchroniser stage [$last getName]"
      }
    }
  }

  # every flop a scan flop, on exactly one chain
  set loose 0
  set plain 0
  foreach inst [$block getInsts] {
    if {![is_flop $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {![string match SDF* [[$inst getMaster] getName]]} {
      incr plain
    } elseif {![dict exists $on_chain [$inst getName]]} {
      incr loose
    }
  }
  if {$plain} {
    lappend problems "$plain flops without scan"
  }
  if {$loose} {
    lappend problems "$loose scan flops on no chain"
  }
  report "$label scan chains" $problems "$expected chains, flops per chain [join $counts {, }]"
}

# Partition

set partition [load_settings ohp_port]
set partition_def [expr {[info exists ::env(PARTITION_DEF)] ? $::env(PARTITION_DEF) : ""}]
read_lefs

check_layer_settings partition $partition_top_layer

if {$partition_def eq "" || ![file exists $partition_def]} {
  report "partition layout" [list "no placed partition DEF: '$partition_def'"] ""
} else {
  read_def $partition_def
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # outline: the slot that the top keeps for it
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set problems {}
  if {abs($width - $fp::part_width) > 0.001 || abs($height - $fp::part_height) > 0.001} {
    lappend problems "die $width x $height um, the top's slot $fp::part_width x $fp::part_height um"
  }
  if {$height < $fp::column_height} {
    lappend problems "lower than the memory column ($fp::column_height um)"
  }
  report "partition outline" $problems "$width x $height um"

  # utilization: placed cells, taps aside, over the core
  set cell_area 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [$master isBlock]} {
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {$cell_area / $core_area}]
  set problems {}
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    lappend problems [format "%.1f%% of the core, outside %.1f%% +/- %.0f" [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
  }
  if {$unplaced} {
    lappend problems "$unplaced cells not placed"
  }
  report "partition utilization" $problems [format "%.1f%% (%.0f of %.0f um2)" [expr {100 * $utilization}] $cell_area $core_area]

  check_pin_sides partition {
    {^(skc|src|bwt)_} east
    {^(igo|egi|rga|pme)_} north
    {^(igi|ego)_} south
    {^scan_(in|out)\[} south
    {^(test_mode|scan_en|rx_clk|tx_clk|rx_rst_n|tx_rst_n)$} south
  } $partition_top_layer

  # memory pins at the height of the macro pin across the channel, within the partition's edge
  set sizes [column_sizes]
  set problems {}
  set count 0
  foreach {bus kind macro_bus} $fp::memory_pins {
    set master [[ord::get_db] findMaster [dict get $fp::column $kind]]
    set base [expr {$fp::column_offset + [fp::column_y $kind $sizes]}]
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![regexp "^${bus}(\\\[\[0-9\]+\\\])?$" $name -> index]} {
        continue
      }
      incr count
      set mterm [$master findMTerm "${macro_bus}$index"]
      if {$mterm eq "NULL"} {
        lappend problems "$name has no macro pin ${macro_bus}$index"
        continue
      }
      set box [$mterm getBBox]
      set want [expr {$base + ([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
      set pin [lindex [pin_boxes $bterm] 0]
      set have [expr {([microns [$pin yMin]] + [microns [$pin yMax]]) / 2.0}]
      if {abs($have - $want) > $track_tolerance} {
        lappend problems [format "%s at y %.3f, its macro pin at %.3f" $name $have $want]
      }
      if {$want < 0 || $want > $height} {
        lappend problems [format "macro pin of %s at y %.3f, outside the partition edge" $name $want]
      }
    }
  }
  report "partition memory pins face their macro pins" $problems "$count pins"

  # supply straps within the partition's layers
  set problems {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {$layer ne "NULL" && [layer_number [$layer getName]] > $partition_top_layer} {
          lappend problems "[$net getName] on [$layer getName]"
          break
        }
      }
    }
  }
  report "partition supply layers" [lsort -unique $problems] "M1 to M$partition_top_layer"

  check_chains partition [dict get $partition scan_chains] [dict get $partition scan_in_format] [dict get $partition scan_out_format]
}

# Strip

set top [load_settings redshank_ohp]
check_layer_settings top $top_top_layer

# Boxes of the strip from the flow's floorplan: {name owner x0 y0 x1 y1 orientation master}
set sizes [column_sizes]
set parts {}
set macros {}
for {set port 0} {$port < $fp::ports} {incr port} {
  lassign [fp::partition $port] x y orient
  dict set parts $port [list $x $y [expr {$x + $fp::part_width}] [expr {$y + $fp::part_height}] $orient]
  foreach placed [fp::column_macros $port $sizes] {
    lassign $placed kind mx my morient
    set master [dict get $fp::column $kind]
    lassign [dict get $sizes $master] mw mh
    lappend macros [list $kind$port $port $mx $my [expr {$mx + $mw}] [expr {$my + $mh}] $morient $master]
  }
}
set bank_master fakeram7_256x256
lassign [master_size $bank_master] bank_w bank_h
for {set pair 0} {$pair < $fp::ports / 2} {incr pair} {
  lassign [fp::bank $pair] bx by borient
  lappend macros [list pm_bank$pair bank $bx $by [expr {$bx + $bank_w}] [expr {$by + $bank_h}] $borient $bank_master]
}

# x of the edge that holds a macro's signal pins, and that edge's side
proc pin_edge {macro} {
  lassign $macro name owner x0 y0 x1 y1 orient master_name
  set master [[ord::get_db] findMaster $master_name]
  set width [microns [$master getWidth]]
  set low 1e9
  set high -1e9
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    set low [expr {min($low, [microns [$box xMin]])}]
    set high [expr {max($high, [microns [$box xMax]])}]
  }
  set side [expr {$low < $width - $high ? "west" : "east"}]
  if {$orient in {MY R180}} {
    set side [expr {$side eq "west" ? "east" : "west"}]
  }
  return [list $side [expr {$side eq "west" ? $x0 : $x1}]]
}

# y range of a macro's signal pins
proc pin_span {macro} {
  lassign $macro name owner x0 y0 x1 y1 orient master_name
  set master [[ord::get_db] findMaster $master_name]
  set low 1e9
  set high -1e9
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    set low [expr {min($low, [microns [$box yMin]])}]
    set high [expr {max($high, [microns [$box yMax]])}]
  }
  return [list [expr {$y0 + $low}] [expr {$y0 + $high}]]
}

# columns: pins toward their partition across a plain channel, within its edge
set facing {}
set channels {}
set within {}
foreach macro $macros {
  lassign $macro name owner x0 y0 x1 y1 orient
  if {$owner eq "bank"} {
    continue
  }
  lassign [dict get $parts $owner] px0 py0 px1 py1 porient
  lassign [pin_edge $macro] side edge_x
  if {$porient eq "R0"} {
    set want west
    set channel [expr {$edge_x - $px1}]
  } else {
    set want east
    set channel [expr {$px0 - $edge_x}]
  }
  if {$side ne $want} {
    lappend facing "$name ($orient) has its pins on the $side, away from partition $owner"
  }
  if {$channel < 0 || $channel > $channel_limit} {
    lappend channels [format "%s is %.2f um from partition %s" $name $channel $owner]
  }
  dict lappend channel_widths $owner [format %.2f $channel]
  lassign [pin_span $macro] low high
  if {$low < $py0 || $high > $py1} {
    lappend within [format "%s pins span y %.2f to %.2f, partition %s spans %.2f to %.2f" $name $low $high $owner $py0 $py1]
  }
}
report "column macros face their partition" $facing "[expr {[llength $macros] - $fp::ports / 2}] macros"
report "channels at most $channel_limit um" $channels "widths [lsort -unique [concat {*}[dict values $channel_widths]]] um"
report "column macro pins within the partition edge" $within "[llength $macros] macros checked"

# PM banks: pins toward the engine slice beside them, which holds no macro
set problems {}
foreach macro $macros {
  lassign $macro name owner x0 y0 x1 y1 orient
  if {$owner ne "bank"} {
    continue
  }
  lassign [pin_edge $macro] side edge_x
  set slice_x0 [expr {$side eq "west" ? $edge_x - $fp::halo - $fp::slice : $edge_x + $fp::halo}]
  set slice_x1 [expr {$slice_x0 + $fp::slice}]
  foreach other $macros {
    lassign $other other_name other_owner ox0 oy0 ox1 oy1
    if {$ox0 < $slice_x1 && $slice_x0 < $ox1 && $oy0 < $y1 && $y0 < $oy1} {
      lappend problems "$other_name lies in the engine slice of $name"
    }
  }
}
report "PM banks face their engine slice" $problems "[expr {$fp::ports / 2}] banks"

# top band: no macro under it, so its tracks cross none
set band_y0 [fp::band_y]
set band_y1 [lindex [fp::core] 3]
set problems {}
if {$band_y1 - $band_y0 < $fp::band - 0.001} {
  lappend problems [format "band %.2f um high, not %.2f" [expr {$band_y1 - $band_y0}] $fp::band]
}
foreach macro $macros {
  lassign $macro name owner x0 y0 x1 y1
  if {$y1 > $band_y0} {
    lappend problems [format "%s reaches y %.2f, into the band from %.2f" $name $y1 $band_y0]
  }
}
report "top band crosses no macro" $problems [format "band y %.2f to %.2f" $band_y0 $band_y1]

# keep-outs: every macro inside the core, clear of the partitions and by a halo of macros of other groups
lassign [fp::core] cx0 cy0 cx1 cy1
set problems {}
foreach macro $macros {
  lassign $macro name owner x0 y0 x1 y1
  if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
    lappend problems "$name outside the core"
  }
  dict for {port box} $parts {
    lassign $box px0 py0 px1 py1
    if {$x0 < $px1 + $fp::halo && $px0 - $fp::halo < $x1 && $y0 < $py1 && $py0 < $y1} {
      lappend problems "$name within a halo of partition $port"
    }
  }
  foreach other $macros {
    lassign $other other_name other_owner ox0 oy0 ox1 oy1
    if {$other_name eq $name || ($owner eq $other_owner && $owner ne "bank")} {
      continue
    }
    if {$x0 < $ox1 + $fp::halo && $ox0 - $fp::halo < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      lappend problems "$name within a halo of $other_name"
    }
  }
}
report "macro keep-outs" [lsort -unique $problems] [format "halo %.2f um, core %.2f x %.2f um" $fp::halo [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}]]

# Placed top, where one is given
if {[info exists ::env(TOP_DEF)] && $::env(TOP_DEF) ne ""} {
  if {![file exists $::env(TOP_DEF)]} {
    report "top layout" [list "no placed top DEF: '$::env(TOP_DEF)'"] ""
  } else {
    odb::dbChip_destroy [[ord::get_db] getChip]
    read_lef build/ohp_port/ohp_port.lef
    read_def $::env(TOP_DEF)
    set block [ord::get_db_block]

    # macros where the floorplan puts them
    set problems {}
    set placed_macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "ohp_port"} {
        lassign [$inst getLocation] x y
        lappend placed_macros [list [microns $x] [microns $y] [$inst getOrient]]
      }
    }
    foreach macro $macros {
      lassign $macro name owner x0 y0 x1 y1 orient
      set found 0
      foreach placed $placed_macros {
        lassign $placed x y placed_orient
        if {abs($x - $x0) < 0.001 && abs($y - $y0) < 0.001 && $placed_orient eq $orient} {
          set found 1
        }
      }
      if {!$found} {
        lappend problems [format "no macro at %.3f %.3f %s for %s" $x0 $y0 $orient $name]
      }
    }
    report "top macros as planned" $problems "[llength $placed_macros] macros"

    check_pin_sides top {
      {^(reg_clk|reg_rst_n|mgmt_.*|test_mode|scan_en)$} west
      {^(igo|egi)[0-7]_} north
      {^(igi|ego)[0-7]_} south
      {^scan_(in|out)_[0-9]+$} south
      {^(rx|tx)_(clk|rst_n)_[0-7]$} south
      {^scan_clk$} south
    } $top_top_layer

    # scan_clk at the middle of the south edge
    set die [$block getDieArea]
    set box [lindex [pin_boxes [$block findBTerm scan_clk]] 0]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set middle [microns [expr {[$die dx] / 2}]]
    set problems {}
    if {abs($x - $middle) > 0.05 * 2 * $middle} {
      lappend problems [format "at x %.1f, the middle %.1f" $x $middle]
    }
    report "scan_clk at the middle of the south edge" $problems [format "x %.1f um" $x]

    check_chains top [dict get $top scan_chains] [dict get $top scan_in_format] [dict get $top scan_out_format]
  }
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
