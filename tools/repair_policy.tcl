# Cell area counts for little in this block, whose outline was frozen with room to spare, so the
# repairs may spend area to close setup, and close every end within reach when some cannot be met.
set_opt_config -area_per_period 10 -close_reachable 1
