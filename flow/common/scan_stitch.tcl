# Chain k takes the k-th of equal strips of scan flops from west to east and
# walks it in bands of band_height um, turning at each band, from the end
# nearer its scan input. Flops that match a pattern in first lead their chain,
# so that no chain ends on them.
proc stitch_scan_chains {inputs outputs {first {}} {band_height 5.4}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $inputs]
  if {$count == 0 || $count != [llength $outputs]} {
    utl::error FLW 911 "stitch_scan_chains needs one scan output for each scan input"
  }

  # scan flops by x
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set total [llength $flops]
  if {$total < $count} {
    utl::error FLW 912 "$total scan flops for $count chains"
  }
  set flops [lsort -integer -index 1 $flops]

  set report {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set scan_in [$block findBTerm [lindex $inputs $chain]]
    set scan_out [$block findBTerm [lindex $outputs $chain]]

    # serpentine order
    set bottom [tcl::mathfunc::min {*}[lmap flop $strip {lindex $flop 2}]]
    set top [tcl::mathfunc::max {*}[lmap flop $strip {lindex $flop 2}]]
    set from_bottom [expr {[scan_pin_y $scan_in] - $bottom <= $top - [scan_pin_y $scan_in]}]
    set keyed {}
    foreach flop $strip {
      lassign $flop inst x y
      set band [expr {int(($from_bottom ? $y - $bottom : $top - $y) / ($band_height * $dbu))}]
      set along [expr {$band % 2 ? -$x : $x}]
      set lead 1
      foreach pattern $first {
        if {[string match $pattern [$inst getName]]} {
          set lead 0
        }
      }
      lappend keyed [list $lead $band $along $inst]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {lindex $entry 3}]

    # connections
    set source [scan_source_net $scan_in]
    foreach inst $order {
      [$inst findITerm SI] connect $source
      set source [scan_output_net $inst QN]
    }
    scan_drive_output $scan_out $source

    utl::info FLW 913 "chain $chain: [llength $order] flops from [$scan_in getName] to [$scan_out getName]"
    lappend report [list $chain [$scan_in getName] [$scan_out getName] $order]
  }

  if {[info exists ::env(REPORTS_DIR)]} {
    set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
    foreach entry $report {
      lassign $entry chain scan_in scan_out order
      puts $file "chain $chain $scan_in $scan_out length [llength $order] inversions [llength $order]"
      foreach inst $order {
        puts $file "  [$inst getName]"
      }
    }
    close $file
  }
  return [lmap entry $report {llength [lindex $entry 3]}]
}

proc scan_pin_y {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc scan_is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# The port buffer that buffer_ports put on a scan input, if any, drives the
# chain, so that the port keeps a buffer of its own.
proc scan_source_net {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [scan_is_buffer $inst]} {
      return [scan_output_net $inst Y]
    }
  }
  set buffer [scan_port_buffer $bterm]
  [$buffer findITerm A] connect $net
  return [scan_output_net $buffer Y]
}

# scan_out is tied low in the RTL: the tie goes, and a port buffer driven from
# the last flop takes its place.
proc scan_drive_output {bterm source} {
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [scan_is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $source
    scan_remove_ties $tie_net
    return
  }
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    $driver disconnect
    if {![regexp {^TIE} [[$tie getMaster] getName]]} {
      utl::error FLW 914 "[$bterm getName] is driven by [$tie getName], not a tie"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [scan_port_buffer $bterm]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
}

proc scan_remove_ties {net} {
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[$net getBTermCount]} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

proc scan_port_buffer {bterm} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master "scan_port_[regsub -all {\W} [$bterm getName] _]"]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
