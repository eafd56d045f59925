set period 10000
set scan_enable_value 1
source [file join [file dirname [info script]] pxd_top.sdc]
