# Modes, corners and cells of the stages after placement

# setup is repaired at the slow corner and hold at both, in both modes
set modes {func shift}
set scene_corners {slow SS fast FF}

# clock trees of BUFx12 on M5, priced by M5's resistance rather than the
# platform's mean of all layers (about 2.7 times as much)
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5

# The kit's delay cells give hold repair about twice the delay per area of a
# BUFx2. The platform bars them with the other fractional drives (*xp*), and
# they stay barred outside hold repair.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# plain fillers of each threshold, since a row needs its own implant; a decap
# cell's M1 can break spacing to wires routed before it
set fill_cells {}
foreach flavour $vt_flavours {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

set extraction_rules [file join $platform rcx_patterns.rules]

# cell layouts for the stream; the memories ship none
set cell_gds {}
foreach flavour $vt_flavours {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
set gds_allow_empty {fake.*}
set layer_map_tech [file join $platform KLayout asap7.lyt]

proc mode_sdc {mode} {
  return [dict get [list func $::env(SDC) shift $::env(SHIFT_SDC)] $mode]
}

# a stage with the tree built: every mode at every corner, port budgets from the tree
proc load_scenes {stage} {
  # The slow libraries go first, since the cells link to the first that is
  # read: the FF tables of XOR2 and XNOR2 have an arc that SS lacks, and a
  # linked FF cell would lend its tables to the slow corner.
  set libs {}
  set read {}
  foreach {corner grade} $::scene_corners {
    dict set libs $corner [concat [cell_libraries $grade] [macro_libraries $grade]]
    foreach lib [dict get $libs $corner] {
      if {$lib ni $read} {
        read_liberty $lib
        lappend read $lib
      }
    }
  }
  read_db [stage_file $stage odb]

  foreach mode $::modes {
    set_mode $mode
  }
  foreach mode $::modes {
    dict for {corner files} $libs {
      define_scene ${mode}_$corner -mode $mode -liberty $files
    }
  }
  set ::clock_tree_built 1
  foreach mode $::modes {
    read_sdc -mode $mode [mode_sdc $mode]
  }
  set_scene [scene_name [lindex $::modes 0] [lindex $::scene_corners 0]]

  source $::platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use
  source_hooks
}

# Hold repair in two passes. Delay cells go everywhere but the narrow ports
# first; at those, setup at SS leaves room only for buffers, whose delay grows
# less than a delay cell's from FF to SS. Buffers then mend the narrow ports.
proc repair_hold {margin narrow_ports} {
  if {![llength $narrow_ports]} {
    unset_dont_use [get_lib_cells $::hold_cells]
    repair_timing -hold -hold_margin $margin
    set_dont_use [get_lib_cells $::hold_cells]
    return
  }
  set narrow [get_ports $narrow_ports]
  foreach mode $::modes {
    set_mode $mode
    set_false_path -hold -to $narrow
  }
  unset_dont_use [get_lib_cells $::hold_cells]
  repair_timing -hold -hold_margin $margin
  set_dont_use [get_lib_cells $::hold_cells]

  foreach mode $::modes {
    set_mode $mode
    unset_path_exceptions -hold -to $narrow
  }
  set_mode [lindex $::modes 0]
  repair_timing -hold -hold_margin $margin
}

# extracted wires for the timer, through a SPEF file as sign-off reads them
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  read_spef $spef
}

# Case analysis holds scan_en in both modes, and the timer then gives its
# nets no slew of their own, so repair of slew and load runs with it lifted.
# modes: those of the session, or {} for a session of one mode
proc repair_limits_lifted {slew_margin ports modes} {
  set held {}
  foreach mode [expr {[llength $modes] ? $modes : [list {}]}] {
    if {$mode ne {}} {
      set_mode $mode
    }
    foreach port $ports {
      dict set held $mode $port [sta::pin_case_logic_value [sta::find_pin $port]]
      unset_case_analysis [get_ports $port]
    }
  }
  repair_limits $slew_margin
  dict for {mode values} $held {
    if {$mode ne {}} {
      set_mode $mode
    }
    dict for {port value} $values {
      set_case_analysis $value [get_ports $port]
    }
  }
  if {[llength $modes]} {
    set_mode [lindex $modes 0]
  }
}

proc scene_name {mode corner} {
  return ${mode}_$corner
}

# worst slack of one scene in ns; side is max (setup) or min (hold)
proc scene_slack {scene side} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  if {$path eq {}} {
    return NA
  }
  return [format %.3f [expr {[sta::time_ui_sta [get_property $path slack]] * 1e9}]]
}

# cells that hold repair inserted, which it names hold<n>
proc hold_buffer_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# arrival of a clock at its registers, clock gates left out, per corner of the
# clock's mode: {corner {least mean greatest}} in ps
proc clock_arrivals {clock} {
  set found {}
  dict for {scene pins} [register_clock_arrivals $clock] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set found $scene [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  }
  return $found
}

# skew and insertion of every clock of the given modes (the current one if
# none), printed; returns the largest skew and insertion of the first mode
proc report_clock_arrivals {{modes {}}} {
  set worst {0 0}
  foreach mode [expr {[llength $modes] ? $modes : [list {}]}] {
    if {$mode ne {}} {
      set_mode $mode
    }
    foreach clock [all_clocks] {
      set name [get_name $clock]
      dict for {scene spread} [clock_arrivals $name] {
        lassign $spread least mean greatest
        set skew [expr {$greatest - $least}]
        puts [format "clock %s %s: insertion %.1f to %.1f ps, mean %.1f, skew %.1f" $name $scene $least $greatest $mean $skew]
        if {$mode eq [lindex $modes 0]} {
          set worst [list [expr {max([lindex $worst 0], $skew)}] [expr {max([lindex $worst 1], $greatest)}]]
        }
      }
    }
  }
  if {[llength $modes]} {
    set_mode [lindex $modes 0]
  }
  return $worst
}

# one line of build/<level>/closure.csv a stage: slack by corner over both
# modes, hold cells, area, clocks, route
proc record_closure {stage {overflow NA} {drc NA}} {
  set setup NA
  set hold {}
  foreach {corner grade} $::scene_corners {
    set worst {}
    foreach mode $::modes {
      set scene [scene_name $mode $corner]
      set late [scene_slack $scene max]
      set early [scene_slack $scene min]
      puts "slack $scene: setup $late ns, hold $early ns"
      if {$late ne "NA" && ($setup eq "NA" || $late < $setup)} {
        set setup $late
      }
      if {$early ne "NA"} {
        lappend worst $early
      }
    }
    dict set hold $corner [expr {[llength $worst] ? [tcl::mathfunc::min {*}$worst] : "NA"}]
  }
  set tns [slack_ns [sta::total_negative_slack_cmd max]]
  lassign [design_cells] cells area
  set buffers [hold_buffer_area]
  lassign [report_clock_arrivals $::modes] skew insertion

  set file [file join $::build closure.csv]
  set new [expr {![file exists $file]}]
  set out [open $file a]
  if {$new} {
    puts $out "date,level,stage,setup_ns,tns_ns,hold_slow_ns,hold_fast_ns,hold_buffer_um2,hold_buffer_pct,cell_area_um2,cells,skew_ps,insertion_ps,overflow,drc"
  }
  set date [clock format [clock seconds] -format %Y-%m-%dT%H:%M]
  set share [format %.1f [expr {100.0 * $buffers / $area}]]
  set row [list $date $::level $stage $setup $tns [dict get $hold slow] [dict get $hold fast] \
    [format %.1f $buffers] $share [format %.1f $area] $cells [format %.1f $skew] [format %.1f $insertion] $overflow $drc]
  puts $out [join $row ,]
  close $out
  puts "metrics $stage: setup $setup ns, tns $tns ns, hold [dict get $hold slow] ns slow, [dict get $hold fast] ns fast, hold cells [format %.1f $buffers] um2 ($share%), $cells cells, [format %.1f $area] um2, skew [format %.1f $skew] ps, insertion [format %.1f $insertion] ps, overflow $overflow, drc $drc"
}

