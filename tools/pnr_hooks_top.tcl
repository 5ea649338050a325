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
