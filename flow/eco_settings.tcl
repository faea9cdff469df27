# function ECO on the released layout

# repair of the new logic, aimed above the finish stage's extraction
set eco_function_setup_margin 0.4

# rounds of rerouting a net that closed a ring of wire
set eco_ring_rounds 3
