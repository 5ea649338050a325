# Flat timing across the hierarchy: both levels' routed netlists and parasitics, one mode and corner a session
#
# usage: make check-flat-timing, or the router on this script with
#        MODE=func CORNER=ss [TOP_NETLIST=... TOP_SPEF=... BLOCK_NETLIST=... BLOCK_SPEF=...]
# Setup is judged at ss, hold at ss and ff. TOP_SPEF=none leaves the top's
# wires ideal, which only tries the script out and always fails.

set mode $::env(MODE)
set corner $::env(CORNER)
set ::env(LEVEL) redshank_ohp
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) build/redshank_ohp
}
source [file join [file dirname [info script]] .. flow redshank_ohp setup.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set label "flat timing $mode $corner"
set top_netlist [setting TOP_NETLIST build/redshank_ohp/final.v]
set top_spef [setting TOP_SPEF build/redshank_ohp/final.spef]
set block_netlist [setting BLOCK_NETLIST build/ohp_port/final.v]
set block_spef [setting BLOCK_SPEF build/ohp_port/ohp_port_$corner.spef]

if {![file exists $top_netlist] || ($top_spef ne "none" && ![file exists $top_spef])} {
  puts "FAIL $label: not run: no routed top ($top_netlist, $top_spef)"
  exit 1
}
foreach file [list $block_netlist $block_spef] {
  if {![file exists $file]} {
    puts "FAIL $label: not run: no $file"
    exit 1
  }
}

# Design: the kit's cells and the memories, with the partition as its netlist
# in place of its timing view
unset -nocomplain ::env(BLOCK_LIBS)

foreach lib [concat [cell_libraries [string toupper $corner]] [macro_libraries]] {
  read_liberty $lib
}
read_verilog $block_netlist
read_verilog $top_netlist
link_design redshank_ohp

# Parasitics: the top's own, then one copy of the partition's for each
# instance. They come ahead of the SDC, because the SDC picks the register
# that each port budget counts from (the one nearest the mean clock arrival)
# when it is read, and sign-off picks it on extracted wires.
if {$top_spef ne "none"} {
  read_spef $top_spef
}
set copies 0
foreach inst [get_cells -filter "ref_name == ohp_port"] {
  read_spef -path [get_full_name $inst] $block_spef
  incr copies
}

set ::clock_tree_built 1
read_sdc constraints/redshank_ohp.$mode.sdc

# the register that each budget counts from, as the SDC's at_mean_arrival
# picks it on these wires
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set words [at_mean_arrival [get_name $clock]]
  set at [lsearch $words -reference_pin]
  if {$at < 0} {
    puts "FAIL $label: no reference register for [get_name $clock]"
    exit 1
  }
  puts "reference $mode $corner [get_name $clock]: [get_full_name [lindex $words $at+1]]"
}

# The top's exceptions that end at partition pins end, flat, at the registers
# behind those pins, so they are given again through the pins, with the
# partition's own 300 ps from its pin added to the bound.
set partition_delay 300
set crossing_in {u_port*/rga_rx_req u_port*/rga_rx_wr u_port*/rga_rx_addr[*] u_port*/rga_rx_wdata[*] u_port*/rga_tx_req u_port*/rga_tx_wr u_port*/rga_tx_addr[*] u_port*/rga_tx_wdata[*] u_port*/pme_ack}
set through_bounds [list $crossing_in 600 {u_port*/rga_reg_ready} 2000 {u_port*/rx_rst_n u_port*/tx_rst_n} 600]
foreach {names bound} $through_bounds {
  set pins [get_pins $names]
  set_max_delay [expr {$bound + $partition_delay}] -ignore_clock_latency -through $pins
  set_false_path -hold -through $pins
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# every driver annotated, or the figures rest on ideal wires somewhere
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set dangling 0
set partial 0
regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation]} {
  puts "FAIL $label: no annotation report"
  exit 1
}
# a driver whose net has no load carries no timing, and has no wire to extract
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq {} || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  if {[llength $loads]} {
    incr unannotated
    if {$unannotated <= 5} {
      puts "no parasitics: $name"
    }
  } else {
    incr dangling
  }
}
puts "drivers without parasitics: $unannotated with loads, $dangling without a load"

# Slack

proc worst {side args} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args] 0]
  if {$path eq {}} {
    return {}
  }
  return [list [expr {[sta::time_ui_sta [get_property $path slack]] * 1e9}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set reports [file join [setting OUT_DIR build/checks] flat_timing]
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${mode}_${corner}_hold.rpt
check_setup -verbose > $reports/${mode}_${corner}_check_setup.rpt

# design review DR-9: the framer and fabric outputs of the two end ports, with
# the clock's arrival at the partitions' own port registers
if {$mode eq "func"} {
  set dr9 [open $reports/${mode}_${corner}_port_outputs.rpt w]
  foreach port {0 7} {
    foreach side {igo ego} {
      with_output_to_variable text {report_checks -path_delay [expr {$corner eq "ss" ? "max" : "min"}] \
        -to [get_ports ${side}${port}_*] -format full_clock_expanded -digits 1}
      puts $dr9 $text
    }
  }
  close $dr9
}

# The port budgets, which sign-off times from the bare clock pin at the top:
# the framer and fabric ports, and in shift the scan ports
set outputs {igo* ego*}
set inputs {igi* egi*}
if {$mode eq "shift"} {
  lappend outputs scan_out_*
  lappend inputs scan_in_*
}
foreach {what side direction ports} [list \
  "output setup" max -to $outputs "output hold" min -to $outputs \
  "input setup" max -from $inputs "input hold" min -from $inputs] {
  set found [worst $side $direction [get_ports $ports]]
  if {$found eq {}} {
    puts "FAIL $label: no $what path at the ports"
    exit 1
  }
  lassign $found slack from to
  puts [format "ports %s %s %s: %.3f ns from %s to %s" $mode $corner $what $slack $from $to]
}

set sides [expr {$corner eq "ss" ? {max min} : {min}}]
set names {max setup min hold}
set failed {}
set figures {}
foreach side {max min} {
  set found [worst $side]
  if {$found eq {}} {
    lappend figures "[dict get $names $side] no path"
    if {$side in $sides} {
      lappend failed "no [dict get $names $side] path"
    }
    continue
  }
  lassign $found slack from to
  lappend figures [format "%s %.3f ns" [dict get $names $side] $slack]
  if {$side in $sides && $slack < 0} {
    lappend failed [format "%s %.3f ns from %s to %s" [dict get $names $side] $slack $from $to]
  }
}
# Skew and insertion delay of each clock at every register, the partitions'
# own included, against the specification's 100 ps and 600 ps (design review
# DR-8 asks for them across all 17 trees in shift)
set skew_limit 100.0
set insertion_limit 600.0
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  set times {}
  dict for {scene pins} [::clock_arrival::sinks $name] {
    lappend times {*}[dict values $pins]
  }
  if {![llength $times]} {
    continue
  }
  set least [tcl::mathfunc::min {*}$times]
  set greatest [tcl::mathfunc::max {*}$times]
  puts [format "clock %s %s %s: %d registers, insertion %.1f to %.1f ps, skew %.1f ps" $name $mode $corner [llength $times] $least $greatest [expr {$greatest - $least}]]
  if {$greatest - $least > $skew_limit} {
    lappend failed [format "%s skew %.1f ps over %g" $name [expr {$greatest - $least}] $skew_limit]
  }
  if {$greatest > $insertion_limit} {
    lappend failed [format "%s insertion %.1f ps over %g" $name $greatest $insertion_limit]
  }
}

if {$unannotated || $partial} {
  lappend failed "$unannotated drivers without parasitics and $partial partly without"
}
if {$top_spef eq "none"} {
  lappend failed "the top's wires are not annotated, so these figures are no result"
}

set text "[join $figures {, }] with $copies partitions flat"
if {[llength $failed]} {
  puts "FAIL $label: $text ([join $failed {; }])"
  exit 1
}
puts "PASS $label: $text"
exit 0
