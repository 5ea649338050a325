# Settings of the router's own, sourced by every layout stage after the constraints

# keep the reset gates that synthesis placed, so that resets stay provable
set_opt_config -keep_reset_gates 1

# what the router's check_setup prints for an unconstrained or unclocked endpoint
proc setup_check_failed {report} {
  return [regexp {unconstrained endpoint|unclocked|no clock} $report]
}
