# constraints behind the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# The first reading put the pre-tree memory latency on the memory clock pins, and a second
# reading does not take it off.
set memory_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] -filter "name == A_CLK"]
unset_clock_latency $memory_clock_pins
set_propagated_clock [all_clocks]
