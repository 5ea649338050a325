# Libraries, layers and stage files shared by both levels

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir lib geometry.tcl]

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform [file join $::env(FLOW_HOME) platforms asap7]

# cells: RVT and LVT; SLVT, allowed up to 32% of cells, is not needed so far
set vt_flavours {R L}

# cell libraries of one corner (SS, TT or FF), with the releases that sign-off reads
proc cell_libraries {corner} {
  set libs {}
  foreach flavour $::vt_flavours {
    set vt ${flavour}VT
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz
    }
    lappend libs $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}
set corner_libs [cell_libraries SS]
set macro_masters {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeram7_256x256}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $vt_flavours {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
}

# fractional drives, flops without a scan twin, latches; synthesis also leaves
# the scan flops and clock gates alone, which the flow and the RTL place
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set synth_dont_use [concat $dont_use SDF*]
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set scan_out_buffer BUFx2_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R

# the memories have a typical view only, which serves every corner
proc macro_libraries {{grade SS}} {
  set libs {}
  foreach master $::macro_masters {
    lappend libs $::platform/lib/NLDM/$master.lib
  }
  return [concat $libs [extra_libraries $grade]]
}

proc read_libraries {} {
  foreach lib [concat $::corner_libs [macro_libraries]] {
    read_liberty $lib
  }
}

# the partition's timing view of the corner, where the top has one; BLOCK_LIBS
# names the slow view, and the others lie beside it
proc extra_libraries {{grade SS}} {
  if {![info exists ::env(BLOCK_LIBS)]} {
    return {}
  }
  set corner [string tolower $grade]
  return [lmap lib $::env(BLOCK_LIBS) {regsub {_ss\.lib$} $lib _$corner.lib}]
}

proc read_lefs {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) {
      read_lef $lef
    }
  }
}

proc stage_file {stage suffix} {
  return [file join $::build $stage.$suffix]
}

# timing setup of every session: constraints, wire values, limits on the optimizer
proc setup_timing {} {
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
  source_hooks
}

proc source_hooks {} {
  if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
    uplevel #0 [list source $::env(PNR_HOOKS)]
  }
}

proc load_stage {stage} {
  read_libraries
  read_db [stage_file $stage odb]
  setup_timing
}

proc save_stage {stage} {
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc column_sizes {} {
  set sizes {}
  foreach {kind master} $fp::column {
    dict set sizes $master [master_size $master]
  }
  return $sizes
}
