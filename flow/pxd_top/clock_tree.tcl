# The platform estimates clock wires at 51 ohm/um. The trunk and the leaf
# trees are built and timed with M5's values, nearer to those of routed
# clock wires, as in the tile.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# A buffer drives the net of its branch's name. Instances and nets must not
# share a name, which Verilog forbids in the written netlist.
proc clock_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_buffer]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# sinks of the clock port
set tile_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend tile_pins [list [lindex [centre $iterm] 0] $iterm]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {[llength $tile_pins] != 8} {
  utl::error FLW 401 "expected 8 tile clock pins on clk, found [llength $tile_pins]"
}
set tile_pins [lmap entry [lsort -real -index 0 $tile_pins] {lindex $entry 1}]
set columns [lmap iterm $tile_pins {lindex [centre $iterm] 0}]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

# The trunk runs in the repeater band between the arbitration block and the
# egresses. Their regions are gone after global placement, so the floorplan
# records the band's centre on the block.
set trunk_y [[odb::dbDoubleProperty_find $block trunk_y] getValue]

# trunk
# Each level halves the row of tile columns, so every column node is reached
# through the same number of buffers and the same length of wire. A node more
# than trunk_segment from its parent is reached through repeaters spaced
# evenly on the way, so that no trunk net drives across half the spine: in
# run release_1_0_1 the root drove 124 um to each side, and the inputs at the
# end read 148.6 and 134.7 ps at TT against the clock-path limit of 79 ps
# (doc/constraints.rst). With 45 um the root and its repeaters drive 41 um
# each, and every net below 31 um, as far as the third level's nets, whose
# loads read under 55 ps at SS in that run.
# Repeaters on both sides of a node come in equal numbers, since the columns
# stand evenly about the middle, so the column nodes stay balanced.
set ::trunk_segment 45.0
proc trunk_repeaters {name input from to y} {
  set count [expr {int(ceil(abs($to - $from) / $::trunk_segment)) - 1}]
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$from + ($to - $from) * $i / ($count + 1.0)}]
    set input [clock_buffer ${name}_repeat_$i BUFx12f_ASAP7_75t_L $x $y $input]
  }
  return $input
}
proc build_trunk {name input from columns y} {
  set x [expr {[tcl::mathop::+ {*}$columns] / [llength $columns]}]
  set input [trunk_repeaters $name $input $from $x $y]
  set output [clock_buffer $name BUFx12f_ASAP7_75t_L $x $y $input]
  if {[llength $columns] == 1} {
    return [list $output]
  }
  set half [expr {[llength $columns] / 2}]
  concat [build_trunk ${name}_0 $output $x [lrange $columns 0 $half-1] $y] \
    [build_trunk ${name}_1 $output $x [lrange $columns $half end] $y]
}
set column_nets [build_trunk clock_trunk $clock_net [expr {[tcl::mathop::+ {*}$columns] / [llength $columns]}] $columns $trunk_y]

proc nearest_column {x columns} {
  set best 0
  for {set k 1} {$k < [llength $columns]} {incr k} {
    if {abs([lindex $columns $k] - $x) < abs([lindex $columns $best] - $x)} {
      set best $k
    }
  }
  return $best
}

# tile branches
# Each tile pin has a buffer of its own just above it. These are the earliest
# branches, since the tile's own tree follows the pin.
set ::clock_groups [dict create]
for {set k 0} {$k < 8} {incr k} {
  set iterm [lindex $tile_pins $k]
  lassign [centre $iterm] x y
  set net [clock_buffer clock_tile_$k BUFx4f_ASAP7_75t_L $x [expr {$y + 1.0}] [lindex $column_nets $k]]
  $iterm connect $net
  dict set ::clock_groups clock_tile_$k [list tile [[$iterm getInst] getName]]
}

# clock gate branches
set leaf_nets {}
set index 0
foreach iterm $gate_pins {
  lassign [centre $iterm] x y
  set name clock_gate_$index
  set net [clock_buffer $name BUFx4f_ASAP7_75t_L $x $y [lindex $column_nets [nearest_column $x $columns]]]
  $iterm connect $net
  # The tree builder looks its nets up by plain name, so the gated net takes
  # the branch's name.
  set gated [[[$iterm getInst] findITerm GCLK] getNet]
  $gated rename ${name}_gated
  lappend leaf_nets ${name}_gated
  set sinks {}
  foreach load [$gated getITerms] {
    if {[$load getInst] ne [$iterm getInst]} {
      lappend sinks [[$load getInst] getName]
    }
  }
  dict set ::clock_groups $name [list registers $sinks]
  incr index
}

# register branches, one for each column's ungated flops on each side of the
# trunk: the egresses' by the north edge, and the arbitration block's and the
# ring stages' on the spine's south side. With one branch a column, the tree
# builder clustered flops from both sides on one leaf: in run top_spine_48 a
# BUFx12 leaf drove egress 5's registers and the east ring stage's, 13 loads
# over 17.4 fF of wire, and the ring stage's clock pin reached 72.1 ps of slew
# at TT against the 60 ps limit.
foreach side {north south} {
  for {set k 0} {$k < 8} {incr k} {
    set members($k,$side) {}
  }
}

# A register more than 15 um from every other register on its side of the
# trunk gets a branch of its own, with the branch buffer beside it, so that
# no leaf wire crosses the egress to reach it. The egresses' output registers
# are kept with their group by the pin placement (pins.tcl); this catches any
# register that placement still leaves apart. The wire from the trunk to such
# a branch is a clock net without registers, which the router keeps on M4 to
# M7 (pre_global_route.tcl).
set isolation 15.0
set single_pins {}
foreach iterm $register_pins {
  lassign [centre $iterm] x y
  set nearest Inf
  foreach other $register_pins {
    lassign [centre $other] other_x other_y
    if {$other eq $iterm || ($other_y < $trunk_y) != ($y < $trunk_y)} continue
    set nearest [expr {min($nearest, abs($other_x - $x) + abs($other_y - $y))}]
  }
  if {$nearest > $isolation} {
    lappend single_pins $iterm
    continue
  }
  set side [expr {$y < $trunk_y ? "south" : "north"}]
  lappend members([nearest_column $x $columns],$side) $iterm
}
set index 0
foreach iterm $single_pins {
  lassign [centre $iterm] x y
  set name clock_single_$index
  set net [clock_buffer $name BUFx4f_ASAP7_75t_L $x $y [lindex $column_nets [nearest_column $x $columns]]]
  $iterm connect $net
  lappend leaf_nets $name
  dict set ::clock_groups $name [list registers [list [[$iterm getInst] getName]]]
  incr index
}
foreach side {north south} {
  for {set k 0} {$k < 8} {incr k} {
    set group $members($k,$side)
    if {![llength $group]} continue
    set xs [lmap iterm $group {lindex [centre $iterm] 0}]
    set ys [lmap iterm $group {lindex [centre $iterm] 1}]
    set name [expr {$side eq "north" ? "clock_column_$k" : "clock_spine_$k"}]
    set net [clock_buffer $name BUFx4f_ASAP7_75t_L [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [lindex $column_nets $k]]
    foreach iterm $group {
      $iterm connect $net
    }
    lappend leaf_nets $name
    dict set ::clock_groups $name [list registers [lmap iterm $group {[$iterm getInst] getName}]]
  }
}
utl::info FLW 402 [format "clock trunk at y %.2f um to %d columns, %d gate and %d register branches, %d of them for a single register" \
  $trunk_y [llength $column_nets] [llength $gate_pins] [expr {[llength $leaf_nets] - [llength $gate_pins]}] [llength $single_pins]]

# The tree builder works below the branch buffers only, and the trunk is left
# as it is.
set ::env(CTS_ARGS) [list -clk_nets $leaf_nets -sink_clustering_enable -buf_list BUFx12_ASAP7_75t_L]
