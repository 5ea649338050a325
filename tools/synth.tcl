# Synthesis of one level with gatesyn; libraries and cells from the flow's settings

source flow/lib/settings.tcl
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# standard cells first, since the first library sets the units
read_liberty -dont_use $synth_dont_use {*}$corner_libs
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs
flow_source $platform/setRC.tcl

set options {}
foreach box $::env(SYNTH_BLACKBOX) {
  lappend options -blackbox $box
}
foreach {name value} $::env(SYNTH_PARAMS) {
  lappend options -parameter $name=$value
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_RTL)

# registers pair by name with the RTL, constant and equal ones too, so that
# sign-off's register check and the equivalence check can follow them
set_register_policy keep
set_keep_registers

# one level of modules for the cell counts; logic is still optimised across
set_keep_hierarchy -all -across -min_size 200

# the constraints take their port budgets from the sign-off procedures
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates stay, also those that are always open
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results
report_cell_usage > $out/cell_usage.txt
write_netlist -flat -paths $out/synth.v
