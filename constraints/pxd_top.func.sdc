set period 1000
set scan_enable_value 0
source [file join [file dirname [info script]] pxd_top.sdc]
