# Chains are stitched again before the clock tree, on the placed flops, so
# that flops behind one clock gate follow each other. A shift path then
# crosses from one gated branch to another only where a chain leaves a group,
# a few dozen times instead of at most flops. Groups are taken west to east
# by their centre and the list is cut into equal chains, so a group is split
# only at a chain boundary. Within a chain the groups run south to north,
# each walked in bands of band_height um from the end nearer the last flop.
# The procs scan_source_net and scan_output_net come from scan_stitch.tcl.
proc reorder_scan_chains {inputs outputs {band_height 5.4}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $inputs]

  # chain ends
  set sources {}
  set sinks {}
  foreach input $inputs output $outputs {
    lappend sources [scan_source_net [$block findBTerm $input]]
    set driver [[[$block findBTerm $output] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![scan_is_buffer [$driver getInst]]} {
      utl::error FLW 915 "$output is not driven by its port buffer"
    }
    lappend sinks [[$driver getInst] findITerm A]
  }

  # flops by clock gate
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set driver [$clock_net getFirstOutput]
    set group [expr {$driver eq "NULL" ? [$clock_net getName] : [[$driver getInst] getName]}]
    set box [$inst getBBox]
    dict lappend groups $group [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $group]
  }

  # one list, groups west to east, cut into equal chains
  set keyed {}
  dict for {group flops} $groups {
    set centre [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / [llength $flops]}]
    lappend keyed [list $centre $group [lsort -integer -index 1 $flops]]
  }
  set all {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend all {*}[lindex $entry 2]
  }
  set total [llength $all]

  foreach sink $sinks {
    $sink disconnect
  }
  foreach flop $all {
    [[lindex $flop 0] findITerm SI] disconnect
  }

  set report {}
  set crossings 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lrange $all [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]

    # group pieces south to north
    set pieces [dict create]
    foreach flop $members {
      dict lappend pieces [lindex $flop 3] $flop
    }
    set ranked {}
    dict for {group flops} $pieces {
      lappend ranked [list [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 2}]] / [llength $flops]}] $flops]
    }

    set order {}
    set last_y [scan_pin_y [$block findBTerm [lindex $inputs $chain]]]
    foreach entry [lsort -integer -index 0 $ranked] {
      set flops [lindex $entry 1]
      set bottom [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 2}]]
      set top [tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop 2}]]
      set from_bottom [expr {abs($last_y - $bottom) <= abs($top - $last_y)}]
      set walk {}
      foreach flop $flops {
        lassign $flop inst x y
        set band [expr {int(($from_bottom ? $y - $bottom : $top - $y) / ($band_height * $dbu))}]
        lappend walk [list $band [expr {$band % 2 ? -$x : $x}] $inst $y]
      }
      set walk [lsort -integer -index 0 [lsort -integer -index 1 $walk]]
      lappend order {*}[lmap step $walk {lindex $step 2}]
      set last_y [lindex $walk end 3]
    }
    incr crossings [expr {[llength $ranked] - 1}]

    # connections
    set source [lindex $sources $chain]
    foreach inst $order {
      [$inst findITerm SI] connect $source
      set source [scan_output_net $inst QN]
    }
    [lindex $sinks $chain] connect $source

    utl::info FLW 916 "chain $chain: [llength $order] flops in [llength $ranked] clock groups"
    lappend report [list $chain [lindex $inputs $chain] [lindex $outputs $chain] $order]
  }
  utl::info FLW 917 "[dict size $groups] clock groups, $crossings group changes along the chains"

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
}
