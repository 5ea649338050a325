# Figures of a stage: slack, area and cells, one line of build/<level>/metrics.csv a stage

proc design_cells {} {
  set count 0
  set area 0.0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
      continue
    }
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [list $count $area]
}

proc slack_ns {value} {
  if {abs($value) > 1e20} {
    return NA
  }
  return [format %.3f [expr {$value * 1e9}]]
}

proc record_metrics {stage {congested NA}} {
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  lassign [design_cells] cells area
  set file [file join $::build metrics.csv]
  set new [expr {![file exists $file]}]
  set out [open $file a]
  if {$new} {
    puts $out "date,level,stage,wns_ns,tns_ns,hold_ns,congested_gcells,cell_area_um2,cells"
  }
  set date [clock format [clock seconds] -format %Y-%m-%dT%H:%M]
  puts $out [join [list $date $::level $stage [slack_ns $wns] [slack_ns $tns] [slack_ns $hold] $congested [format %.1f $area] $cells] ,]
  close $out
  puts "metrics $stage: wns [slack_ns $wns] ns, tns [slack_ns $tns] ns, hold [slack_ns $hold] ns, congested gcells $congested, $cells cells, [format %.1f $area] um2"
}

# gcells over capacity, as the global router's congestion report lists them
# (the report stops at 20,000)
proc congestion_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set in [open $file]
  set count 0
  while {[gets $in line] >= 0} {
    if {[string match "*violation type*" [string tolower $line]] || [string match "*<item>*" $line]} {
      incr count
    }
  }
  close $in
  return $count
}

# the worst setup paths of all groups: slack in ps, start and end, one a line
proc write_worst_paths {file count} {
  set out [open $file w]
  foreach path [lrange [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] 0 [expr {$count - 1}]] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%8.1f  %s  ->  %s" [get_property $path slack] $start $end]
  }
  close $out
}

# the buffers and inverters behind a port: count, levels and the largest fanout
proc buffer_tree {port} {
  set nets [list [[ord::get_db_block] findNet $port]]
  set buffers 0
  set levels 0
  set fanout 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          incr buffers
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set fanout [expr {max($fanout, $loads)}]
    }
    if {[llength $next]} {
      incr levels
    }
    set nets $next
  }
  return [dict create buffers $buffers levels $levels fanout $fanout]
}
