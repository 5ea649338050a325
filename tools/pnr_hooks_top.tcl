# Settings of the router's own for the top, after those of every level

source [file join [file dirname [info script]] pnr_hooks.tcl]

# The router buffers nets into and over hardened blocks against switching
# neighbours, which no limit of the top asks for: at global route that took
# 10,401 buffers and sped up enough paths for 9,026 hold cells (run r17).
# Placement keeps them, since without them its repair broke a scan chain.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_signoff_parts -noise_cures 0
}

# The trees evened out once more after they are built, by the router's own step.
proc even_clock_trees {max_skew} {
  repair_clock_tree -max_skew $max_skew
}

# Setup repair on failing paths alone. Sized whole for area as well, as the
# router does by default before detailed routing, the top lost 3,089 buffers
# that hold repair then had to make up for, and hold cells rose from 9.3% to
# 10.8% of the area (r27).
proc repair_setup_paths {margin} {
  repair_timing -setup -setup_margin $margin -few_cells
}

# Hold repair on extracted wires pads only the ends under the margin. Left to
# keep slack in hand at the ends that met it as well, it took 391 to 532 um2
# of hold cells (7.9 to 10.4%, r33 to r36), against 114 um2 without (r37).
proc repair_routed {rules setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args {-hold_missed_only} -extract_args [list -ext_model_file $rules]
}
