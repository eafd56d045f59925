# port budgets now count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# supply pins of the clock and repair buffers
global_connect
