# Every DFFHQN becomes the SDFH of the same drive and threshold voltage. Both
# have only QN, so D, CLK and QN keep their nets. The swap is an odb edit
# because scan_replace crashes on this kit.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  if {$enable_net eq "NULL"} {
    utl::error FLW 901 "scan enable port $enable_port has no net"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[regexp {^SDFH|^ICG} $cell]} {
      continue
    }
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $cell -> drive vt]} {
      if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $cell]} {
        utl::error FLW 902 "[$inst getName] ($cell) has no scan equivalent"
      }
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }

  utl::info FLW 903 "swapped $swapped flops for scan flops"
  return $swapped
}
