# Top: power grid, M7 straps over the partitions and the rest of the strip

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# M5 straps must stay clear of the memory pin edges: a strap there drops its
# vias onto the ends of the memory's M4 supply stripes, among the pins, and
# the wires into those pins can't keep their spacing. The straps repeat with
# the pair of ports (15 to a pair), in two sets half a pitch apart, so every
# pin edge sees the same straps, and the offset is chosen for the widest
# clearance.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch [expr {([fp::pair_x 1] - [fp::pair_x 0]) / 15}]
set m5_min_clearance 1.0

proc memory_pin_edges {} {
  set edges {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch $::macro_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    lappend edges [expr {double($x) / $dbu}]
  }
  return [lsort -real -unique $edges]
}

# distance from an edge to the nearest strap pair of a set at this offset
proc strap_clearance {edge offset} {
  global m5_width m5_spacing m5_pitch
  set core_x [lindex [fp::core] 0]
  set pair [expr {2 * $m5_width + $m5_spacing}]
  set into [expr {fmod($edge - $core_x - $offset, $m5_pitch)}]
  if {$into < 0} {
    set into [expr {$into + $m5_pitch}]
  }
  if {$into <= $pair} {
    return 0.0
  }
  return [expr {min($into - $pair, $m5_pitch - $into)}]
}

proc m5_offsets {} {
  global m5_pitch
  set half [fp::snap [expr {$m5_pitch / 2}] $fp::y_grid]
  set best_clearance -1
  for {set offset 0.0} {$offset < $m5_pitch} {set offset [expr {$offset + $fp::y_grid}]} {
    set second [expr {fmod($offset + $half, $m5_pitch)}]
    set clearance 1e9
    foreach edge [memory_pin_edges] {
      set clearance [expr {min($clearance, [strap_clearance $edge $offset], [strap_clearance $edge $second])}]
    }
    if {$clearance > $best_clearance} {
      set best_clearance $clearance
      set best [list $offset $second]
    }
  }
  puts "M5 straps: pitch $m5_pitch, offsets $best, [format %.3f $best_clearance] um from every memory pin edge"
  if {$best_clearance < $::m5_min_clearance} {
    error "M5 straps come within $best_clearance um of a memory pin edge"
  }
  return $best
}
define_pdn_grid -name top -voltage_domains Core -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
foreach offset [m5_offsets] {
  add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $offset
}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# memories: their M4 pins join the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains Core -macro -cells $macro_masters -halo {0.5 0.5}
add_pdn_connect -grid memories -layers {M4 M5}

# partitions: their M6 pins join the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains Core -macro -cells ohp_port
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# the straps as drawn, against the pin edges
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set drawn_clearance 1e9
foreach net {VDD VSS} {
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < [$box getDX]} {
        continue
      }
      foreach edge [memory_pin_edges] {
        set x [expr {round($edge * $dbu)}]
        set gap [expr {max([$box xMin] - $x, $x - [$box xMax], 0) / double($dbu)}]
        set drawn_clearance [expr {min($drawn_clearance, $gap)}]
      }
    }
  }
}
puts "M5 straps as drawn: [format %.3f $drawn_clearance] um from the nearest memory pin edge"
if {$drawn_clearance < $m5_min_clearance} {
  error "an M5 strap stands [format %.3f $drawn_clearance] um from a memory pin edge"
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 5_pdn
