# Layout figures against the specification's targets (LEVEL, LAYOUT, LIMITS, DAMAGE)
#
# usage: make check-layout-ohp_port, or the router on this script with
#        LEVEL=ohp_port LAYOUT=build/ohp_port/final.odb [LIMITS="utilization_pct 50"] [DAMAGE="slvt 8000"]
# LAYOUT is a database, or a DEF that is read with the flow's LEFs. LIMITS
# tightens targets by name (hold_buffer_pct, slvt_pct, utilization_pct,
# channel_um, skew_ps, insertion_ps), and DAMAGE="slvt N" gives N cells their
# SLVT twin in the session's copy of the layout, which is how the checks are
# made to fail. OpenROAD itself reads the DEF, but its timer crashed with both
# modes loaded, so the clock figures need the router.

source [file join [file dirname [info script]] .. flow $::env(LEVEL) setup.tcl]

set limits [dict create hold_buffer_pct 8.0 slvt_pct 32.0 utilization_pct 58.0 channel_um 12.0 skew_ps 100.0 insertion_ps 600.0]
if {$level eq "redshank_ohp"} {
  dict set limits hold_buffer_pct 10.0
}
if {[info exists ::env(LIMITS)]} {
  dict for {name value} $::env(LIMITS) {
    if {![dict exists $limits $name]} {
      error "unknown limit $name"
    }
    if {$value > [dict get $limits $name]} {
      error "limit $name can only be tightened, not set to $value"
    }
    dict set limits $name $value
  }
}

set results {}

proc result {name passed text} {
  lappend ::results [list $name $passed]
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name $::level: $text"
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Layout

set layout $::env(LAYOUT)
if {![file exists $layout]} {
  puts "FAIL layout figures $level: not run: no layout $layout"
  exit 1
}
# the top's partition view of each corner in place of the slow one
set corner_libraries {}
foreach {corner grade} {slow SS fast FF} {
  set libs {}
  foreach lib [concat [cell_libraries $grade] [macro_libraries]] {
    set view [string map [list _ss.lib _[string tolower $grade].lib] $lib]
    lappend libs [expr {[file exists $view] ? $view : $lib}]
  }
  dict set corner_libraries $corner $libs
}
set read {}
dict for {corner files} $corner_libraries {
  foreach lib $files {
    if {$lib ni $read} {
      read_liberty $lib
      lappend read $lib
    }
  }
}
if {[file extension $layout] eq ".def"} {
  read_lefs
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
puts "layout $layout"

if {[info exists ::env(DAMAGE)]} {
  lassign $::env(DAMAGE) kind count
  if {$kind ne "slvt"} {
    error "unknown damage $kind"
  }
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  set swapped 0
  foreach inst [$block getInsts] {
    if {$swapped >= $count} {
      break
    }
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_R $name] || [[$inst getMaster] isSequential] || [$inst isDoNotTouch]} {
      continue
    }
    set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
  puts "damaged copy: $swapped cells take their SLVT twin in this session"
}

# Cells

set cell_area 0.0
set hold_area 0.0
set cells 0
set hold_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
    continue
  }
  incr cells
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  # hold repair names the cells that it inserts hold<n>
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}

set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
set limit [dict get $limits hold_buffer_pct]
result "hold buffers" [expr {$share <= $limit}] \
  [format "%.2f%% of cell area (%d cells, %.1f of %.1f um2), limit %g%%" $share $hold_cells $hold_area $cell_area $limit]

set share [expr {$cells > 0 ? 100.0 * $slvt_cells / $cells : 0.0}]
set limit [dict get $limits slvt_pct]
result "SLVT cells" [expr {$share <= $limit}] [format "%.2f%% of cells (%d of %d), limit %g%%" $share $slvt_cells $cells $limit]

# Utilization of the partition: its cells, taps aside, over its core

if {$level eq "ohp_port"} {
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set limit [dict get $limits utilization_pct]
  result "utilization" [expr {$utilization <= $limit}] \
    [format "%.2f%% (%.1f of %.1f um2 of core), limit %g%%" $utilization $cell_area $core_area $limit]
}

# Channels of the top: from each partition to the nearest macro of each kind
# in its column, measured between the outlines where they face each other

if {$level eq "redshank_ohp"} {
  set partitions {}
  set column_macros {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "ohp_port"} {
      lappend partitions $inst
    } elseif {[lsearch -exact [dict values $fp::column] $master] >= 0} {
      lappend column_macros $inst
    }
  }
  set widths {}
  set problems {}
  foreach partition $partitions {
    set box [$partition getBBox]
    set widest 0.0
    foreach kind [lsort -unique [dict values $fp::column]] {
      set nearest {}
      foreach macro $column_macros {
        if {[[$macro getMaster] getName] ne $kind} {
          continue
        }
        set other [$macro getBBox]
        if {[$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} {
          continue
        }
        set gap [microns [expr {max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax])}]]
        if {$nearest eq {} || $gap < $nearest} {
          set nearest $gap
        }
      }
      if {$nearest eq {}} {
        lappend problems "[$partition getName] has no $kind beside it"
        continue
      }
      set widest [expr {max($widest, $nearest)}]
    }
    lappend widths [format %.2f $widest]
    if {$widest > [dict get $limits channel_um]} {
      lappend problems [format "%s %.2f um" [$partition getName] $widest]
    }
  }
  if {![llength $partitions]} {
    lappend problems "no partition"
  }
  set limit [dict get $limits channel_um]
  set text [format "widest %s um over %d partitions, limit %g um" [tcl::mathfunc::max 0 {*}$widths] [llength $partitions] $limit]
  if {[llength $problems]} {
    append text " ([join $problems {; }])"
  }
  result "channels" [expr {![llength $problems]}] $text
}

# Clock trees: skew and insertion of each clock at its registers, in both
# modes at both corners, on extracted wires once the design is routed and on
# wires estimated from placement before

# A tree exists once buffers or inverters drive the registers' clock pins.
proc clock_tree_built {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

# {scene {pin ps}} of a clock's registers, by the sign-off procedures that the constraints source
proc register_arrivals {clock} {
  if {[llength [info commands ::clock_arrival::sinks]]} {
    return [::clock_arrival::sinks $clock]
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set found {}
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      dict set found $corner $pin [expr {$seconds * 1e12}]
    }
  }
  return $found
}

if {![clock_tree_built]} {
  result "clock skew" 0 "not run: no clock tree"
  result "clock insertion" 0 "not run: no clock tree"
} else {
  set modes {func shift}
  set mode_sdc [dict create func constraints/$level.func.sdc shift constraints/$level.shift.sdc]
  foreach mode $modes {
    set_mode $mode
  }
  foreach mode $modes {
    dict for {corner files} $corner_libraries {
      define_scene ${mode}_$corner -mode $mode -liberty $files
    }
  }
  set ::clock_tree_built 1
  foreach mode $modes {
    read_sdc -mode $mode [dict get $mode_sdc $mode]
  }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    set out [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/checks"}]
    file mkdir $out
    set spef [file join $out [file rootname [file tail $layout]]_$level.spef]
    extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
    write_spef $spef
    read_spef $spef
    set wires "extracted wires"
  } else {
    estimate_parasitics -placement
    set wires "wires estimated from placement"
  }

  set worst_skew 0.0
  set worst_insertion 0.0
  set skew_faults {}
  set insertion_faults {}
  foreach mode $modes {
    set_mode $mode
    foreach clock [all_clocks] {
      if {[$clock is_virtual]} {
        continue
      }
      set name [get_name $clock]
      dict for {scene pins} [register_arrivals $name] {
        set times [dict values $pins]
        if {![llength $times]} {
          continue
        }
        set least [tcl::mathfunc::min {*}$times]
        set greatest [tcl::mathfunc::max {*}$times]
        set skew [expr {$greatest - $least}]
        puts [format "clock %s %s: %d registers, insertion %.1f to %.1f ps, skew %.1f ps" $name $scene [llength $times] $least $greatest $skew]
        set worst_skew [expr {max($worst_skew, $skew)}]
        set worst_insertion [expr {max($worst_insertion, $greatest)}]
        if {$skew > [dict get $limits skew_ps]} {
          lappend skew_faults [format "%s %s %.1f" $name $scene $skew]
        }
        if {$greatest > [dict get $limits insertion_ps]} {
          lappend insertion_faults [format "%s %s %.1f" $name $scene $greatest]
        }
      }
    }
  }
  set text [format "worst %.1f ps on %s, limit %g ps" $worst_skew $wires [dict get $limits skew_ps]]
  if {[llength $skew_faults]} {
    append text " ([join [lrange $skew_faults 0 4] {; }])"
  }
  result "clock skew" [expr {![llength $skew_faults]}] $text
  set text [format "worst %.1f ps on %s, limit %g ps" $worst_insertion $wires [dict get $limits insertion_ps]]
  if {[llength $insertion_faults]} {
    append text " ([join [lrange $insertion_faults 0 4] {; }])"
  }
  result "clock insertion" [expr {![llength $insertion_faults]}] $text
}

# Verdict

set failed {}
foreach item $results {
  lassign $item name passed
  if {!$passed} {
    lappend failed $name
  }
}
if {[llength $failed]} {
  puts "FAIL layout figures $level: [llength $failed] of [llength $results] failed ([join $failed {, }])"
  exit 1
}
puts "PASS layout figures $level: all [llength $results] met"
exit 0
