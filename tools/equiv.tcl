# Reference and job of an equivalence check of a placed netlist, written by gatesyn

source flow/lib/settings.tcl
set top $::env(EQUIV_TOP)
set dir $::env(EQUIV_DIR)

read_liberty {*}$corner_libs
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
set options {}
foreach box $::env(EQUIV_BLACKBOX) {
  lappend options -blackbox $box
}
foreach {name value} $::env(EQUIV_PARAMS) {
  lappend options -parameter $name=$value
}
read_rtl -top $top {*}$options {*}$::env(EQUIV_RTL)

# the scan outputs are new in the netlist; their copy there is removed as well
remove_ports $::env(EQUIV_REMOVE)
write_reference -findings $dir/in/findings.txt $dir/in/ref.v

set libs {}
foreach lib [concat $corner_libs [lmap m $macro_masters {string cat $platform/lib/NLDM/$m.lib}]] {
  lappend libs '$lib'
}
set clocks {}
foreach clock [split $::env(EQUIV_CLOCKS) ,] {
  lappend clocks '$clock'
}
set job [open $dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join $libs {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"
puts $job "control_rule: off"
puts $job "constants: {$::env(EQUIV_SCAN_ENABLE): 0}"
puts $job "hints: \['in/stages'\]"
puts $job "ignored_cells: \['TAPCELL*'\]"
puts $job "budget_wall_s: $::env(EQUIV_BUDGET)"
puts $job "threads: $::env(THREADS)"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
