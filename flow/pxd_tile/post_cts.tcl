# port budgets now count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

# The depth-link inputs need about 30 ps of hold delay at FF each, because
# their minimum input delay is 0 from the mean arrival. The HB delay cells,
# which the platform's *xp* pattern bars, do that in one cell instead of three
# buffers, so they are freed for this repair alone.
unset_dont_use [get_lib_cells HB*]
repair_timing_helper
set_dont_use [get_lib_cells HB*]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# supply pins of the clock and repair buffers
global_connect
