source $::env(PLATFORM_DIR)/fastroute.tcl

# Global routing left most of the tile's wiring on M2 and M3 (41% and 50% of
# their capacity, against 14% and 12% on M4 and M5), where the cells' pin
# access runs as well, and detailed routing spent an hour clearing it. With
# less of M2 and M3 offered, the long connections climb to M4 and M5.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
