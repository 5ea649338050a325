# Settings of the router's own, sourced by every layout stage after the constraints

# keep the reset gates that synthesis placed, so that resets stay provable
set_opt_config -keep_reset_gates 1

# what the router's check_setup prints for an unconstrained or unclocked endpoint
proc setup_check_failed {report} {
  return [regexp {unconstrained endpoint|unclocked|no clock} $report]
}

# The router's tree builder spends skew on timing unless a bound is given.
proc clock_tree_options {max_skew} {
  return [list -max_skew $max_skew]
}

# Slew and load repair. The router leaves the nets of ports under case
# analysis alone unless asked.
proc repair_limits {slew_margin} {
  repair_design -case_ports -slew_margin $slew_margin
}

# Repair on extracted wires, in the router's own rounds of repair, routing and
# extraction; each round that ends worse is taken back.
proc repair_routed {rules setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}

# Clock arrival at each register, clock gates left out, by the procedure that
# sign-off's SDC file (sdc.tcl) defines for this router: {scene {pin ps}}.
proc register_clock_arrivals {clock} {
  return [::clock_arrival::sinks $clock]
}
