source $::env(TILE_COMMON)/scan_swap.tcl
swap_scan_flops scan_enable
