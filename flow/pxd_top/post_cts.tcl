set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source [file join [file dirname [info script]] tile_min_views.tcl]

# wide leaf-tree nets
# The tree builder drives every cluster buffer of a large clock gate's
# registers from one buffer: sixteen loads under each egress's data gate. In
# run release_1_0_1 the router took two of those nets 25 um south of the
# egress and back (132 and 137 um of wire for a 32 um wide group), and the
# cluster buffers' inputs read 95 to 104 ps at SS against the clock-path limit
# of 79 ps (doc/constraints.rst). A net of the tree that drives more than 8
# buffers and no register is split: its loads, in order of x, go in groups of
# four behind a BUFx12 at each group's centre, so that each net spans a
# quarter of the group, and a detour on one costs a quarter of the load.
set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set loads {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    } else {
      incr registers
    }
  }
  if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]] || $registers || [llength $loads] <= 8} continue
  set placed {}
  foreach iterm $loads {
    lappend placed [list [lindex [centre $iterm] 0] [lindex [centre $iterm] 1] $iterm]
  }
  set placed [lsort -real -index 0 $placed]
  for {set first 0} {$first < [llength $placed]} {incr first 4} {
    set group [lrange $placed $first [expr {$first + 3}]]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
    set pins [lmap entry $group {
      set iterm [lindex $entry 2]
      get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    incr split_buffers
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$net getName] -load_pins $pins -location [list $x $y] \
      -buffer_name clock_split_$split_buffers -net_name clock_split_net_$split_buffers
  }
  # The new nets are clock nets with the split net's routing rule.
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {[string match clock_split_net_* [$output getName]]} {
      $output setSigType CLOCK
      $output setNonDefaultRule [$net getNonDefaultRule]
    }
  }
  incr split_nets
}
utl::info FLW 416 "$split_nets leaf-tree nets split behind $split_buffers buffers"

# gate branch buffers beside their gates
# The clock stage moves each egress's clock gate towards the middle of its
# registers, and the branch buffer placed at the gate before the tree stays
# behind: in run full_signoff_margin eight gate buffers drove 25 to 32 um of
# wire to their gate's clock pin. Each buffer is put back next to its gate.
set moved_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^clock_gate_\d+_buffer$} [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set gate [$iterm getInst]
    if {$gate eq $inst || ![string match ICG* [[$gate getMaster] getName]]} continue
    set box [$gate getBBox]
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
    incr moved_buffers
  }
}
detailed_placement
utl::info FLW 415 "$moved_buffers gate branch buffers placed beside their gates"

# tile insertion delay
# The tile's registers follow its clock pin by the mean of the shortest and
# the longest clock path in its timing view.
proc tile_insertion {library} {
  set file [open $library]
  set text [read $file]
  close $file
  set paths {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) .\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 411 "no $kind in $library"
    }
    lappend paths $value
  }
  expr {([lindex $paths 0] + [lindex $paths 1]) / 2}
}
set ::insertion(slow) [tile_insertion $::env(TILE_LIB_SLOW)]
set ::insertion(fast) [tile_insertion $::env(TILE_LIB_FAST)]

# mean arrival of a branch's registers at one corner (ps)
proc branch_latency {name corner} {
  lassign [dict get $::clock_groups $name] kind members
  if {$kind eq "tile"} {
    set pins [get_pins $members/clk]
  } else {
    set pins [lmap member $members {get_pins $member/CLK}]
  }
  worst_slack -max
  set sum 0.0
  foreach pin $pins {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set sum [expr {$sum + [sta::time_sta_ui [dict get $arrival clk $corner]]}]
  }
  set mean [expr {$sum / [llength $pins]}]
  if {$kind eq "tile"} {
    set mean [expr {$mean + $::insertion($corner)}]
  }
  return $mean
}

proc tile_target {corner} {
  set sum 0.0
  for {set k 0} {$k < 8} {incr k} {
    set sum [expr {$sum + [branch_latency clock_tile_$k $corner]}]
  }
  expr {$sum / 8}
}

# branch balancing
# Every spine branch is delayed by a chain of buffers ahead of its branch
# buffer until its registers meet the tiles' registers at SS. The chain
# length follows from the measured delay of one chain buffer. Buffers are only
# added, and a branch is left short by up to 0.4 of a buffer rather than
# long by up to a half, so that the passes cannot oscillate.
set delay_cell BUFx2_ASAP7_75t_L
set step 20.0
set branches {}
dict for {name entry} $::clock_groups {
  if {[lindex $entry 0] eq "registers"} {
    lappend branches $name
    set chain($name) 0
  }
}
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set target [tile_target slow]
  set moved 0.0
  set added 0
  foreach name $branches {
    set before($name) [branch_latency $name slow]
    set count($name) [expr {max(0, int(floor(($target - $before($name)) / $step + 0.4)))}]
    set head [$block findInst ${name}_buffer]
    lassign [$head getLocation] x y
    set location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    for {set i 0} {$i < $count($name)} {incr i} {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins ${name}_buffer/A] -location $location \
        -buffer_name ${name}_delay -net_name ${name}_delay_net
    }
    incr chain($name) $count($name)
    incr added $count($name)
  }
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
  foreach name $branches {
    if {$count($name)} {
      set moved [expr {$moved + [branch_latency $name slow] - $before($name)}]
    }
  }
  if {$moved / $added > 5.0} {
    set step [expr {$moved / $added}]
  }
  utl::info FLW 412 [format "balance pass %d: target %.1f ps, %d chain buffers added, %.1f ps a chain buffer" \
    $pass $target $added $step]
}

# branch report
foreach corner {slow fast} {
  set target [tile_target $corner]
  foreach name [concat [lmap k {0 1 2 3 4 5 6 7} {string cat clock_tile_ $k}] $branches] {
    set latency [branch_latency $name $corner]
    utl::info FLW 413 [format "%s %-16s %7.1f ps, %+6.1f ps from the tiles' mean, chain %d" \
      $corner $name $latency [expr {$latency - $target}] [expr {[info exists chain($name)] ? $chain($name) : 0}]]
  }
}

# port budgets against the balanced tree
read_sdc $::env(TOP_SDC)

# The HB delay cells, which the platform's *xp* pattern bars, mend a hold miss
# in one cell where buffers need several, so they are freed for this repair
# alone.
unset_dont_use [get_lib_cells HB*]
repair_timing_helper
set_dont_use [get_lib_cells HB*]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# supply pins of the tree and repair buffers
global_connect

report_clock_skew -include_internal_latency
utl::info FLW 414 [format "after the tree: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
