source $::env(PXD_ROOT)/flow/common/scan_swap.tcl
swap_scan_flops scan_enable
