# Checks of a placed level: constraints, macros and supplies; then the netlist for equivalence

source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
load_stage 8_stitch
set ci $::env(CI_DIR)
set failed 0

# every endpoint constrained, every register clocked
check_setup -verbose -unconstrained_endpoints -no_clock > $ci/check_setup.rpt
set in [open $ci/check_setup.rpt]
set text [read $in]
close $in
if {[setup_check_failed $text]} {
  puts "check setup: FAIL, see $ci/check_setup.rpt"
  incr failed
} else {
  puts "check setup: pass"
}

# macros inside the die, on the grid, apart from each other
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend bad "[$inst getName] outside the die"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend bad "[$inst getName] off the grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] not fixed"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend bad "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[llength $bad]} {
  puts "check macros: FAIL: [join $bad {; }]"
  incr failed
} else {
  puts "check macros: pass ([llength $macros] macros)"
}

# every supply pin on its net, and each supply net one grid; cells join the
# rails only once they are legal, so the grid is checked as at the floorplan
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  puts "check supply pins: FAIL: [llength $open_pins] unconnected, such as [lrange $open_pins 0 4]"
  incr failed
} else {
  puts "check supply pins: pass"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $ci/grid_$net.rpt} message]} {
    puts "check grid $net: FAIL: $message"
    incr failed
  } else {
    puts "check grid $net: pass"
  }
}

# netlists for the equivalence check: as placed, and without the scan outputs
write_verilog $ci/netlist.v
foreach bterm [$block getBTerms] {
  if {[regexp $scan_out_pattern [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $ci/netlist_noscan.v

if {$failed} {
  error "$failed checks failed"
}
