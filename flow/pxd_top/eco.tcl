source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source [file join [file dirname [info script]] tile_min_views.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set start [clock seconds]

# extracted parasitics at both corners, around the SDC
set spef $::env(RESULTS_DIR)/6_eco_routed.spef
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_parasitics $spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_parasitics $spef

source [file join [file dirname [info script]] .. common signal_slew.tcl]

proc timing_open {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set failing [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set threshold [expr {320.0 * (100 - $::slew_margin) / 100}]
  lassign [signal_slew_over $threshold] over worst worst_pin
  utl::info FLW 431 [format "%s: setup %.1f ps, hold %.1f ps, %d hold endpoints below zero, %d slew and %d capacitance violations, %d signal pins over %.0f ps (worst %.1f ps at %s)" \
    $label $setup $hold $failing $slew $capacitance $over $threshold $worst $worst_pin]
  expr {$setup < 0 || $hold < 0 || $slew > 0 || $capacitance > 0 || $over > 0}
}

# With nothing to repair the routed database is taken as it is, as the fill
# step takes it.
if {![timing_open "routed"]} {
  utl::info FLW 432 "nothing to repair"
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# pins of every net, to find the nets that the repair changes
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# repair
set before [net_pins]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
# Global routing records from here on which nets the repair changes, and
# routes only those when it ends. The repair itself estimates changed nets
# from placement (below), so that no incremental update runs inside it: on
# the 48 um spine one stopped the ECO with GRT-0703 (no routing segment at a
# pin's position).
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*]

# Design repair on extracted parasitics, with a model for what it inserts.
# The repair keeps the extracted parasitics of the nets that it leaves alone
# and estimates the nets that it makes or changes from placement. The routed
# spine nets over their slew limit carry 1.8 to 2.1 times the capacitance
# that the platform's wire model gives for their length (net16001: 51.6 fF
# over 139.8 um, net18419: 47.7 fF over 146.6 um), because the router takes
# them through every layer from M2 to M7 around the beat buses. With the
# platform's model the repair left 66 pins over their limit; with twice its
# resistance and capacitance it left 21, each on the driving end of a net that
# it had split and that still carries the whole net's extracted load. So the
# platform's signal wire values are read again at twice their size.
set wire_scale 2.0
rename set_wire_rc set_wire_rc_platform
proc set_wire_rc {args} {
  global wire_scale
  foreach key {-resistance -capacitance} {
    set index [lsearch -exact $args $key]
    if {$index >= 0} {
      lset args [expr {$index + 1}] [expr {[lindex $args [expr {$index + 1}]] * $wire_scale}]
    }
  }
  set_wire_rc_platform {*}$args
}
source $::env(PLATFORM_DIR)/setRC.tcl
rename set_wire_rc ""
rename set_wire_rc_platform set_wire_rc
estimate_parasitics -placement
read_parasitics $spef
repair_design -slew_margin $::slew_margin -verbose
# pins that the design repair leaves over their slew limit
report_check_types -max_slew -violators
# Extracted parasitics leave no routing estimate to guard against, so the
# hold margin here is the ECO's own, 5 ps, smaller than the placement's 20 ps
# (HOLD_SLACK_MARGIN), which would put delay cells on every endpoint that
# routing brought below 20 ps.
set eco_hold_margin 5
# The new routing moves the slack of the worst paths by a few picoseconds, so
# setup is repaired to 10 ps.
set eco_setup_margin 10
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -verbose

# hold left by the repair
# repair_timing can leave a few hold endpoints (RSZ-0064), such as the scan
# inputs behind the spine node's link gate after global routing. Each gets a
# delay cell of its own in front of the pin, in rounds, until none is below
# zero. The paths are read before any cell goes in, because inserting one
# invalidates them.
set delay_cells 0
for {set round 0} {$round < 4} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    lappend endpoints [list $pin [get_nets -of_objects $pin]]
  }
  if {![llength $endpoints]} {
    break
  }
  foreach entry $endpoints {
    lassign $entry pin net
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
    incr delay_cells
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net [get_full_name $net] -load_pins [list $pin] \
      -location $location -buffer_name eco_hold_$delay_cells -net_name eco_hold_net_$delay_cells
  }
}
utl::info FLW 434 "$delay_cells delay cells in front of hold endpoints that the repair left"

# Cells that the repair left alone are locked while the new and resized ones
# are legalized, so that their wiring stays.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
# These figures rest on placement estimates for every net that the repair
# made or changed, so they are no measure of the routed result, which is
# reported after routing, on a new extraction.
timing_open "repaired, estimated before routing"

# the repaired and legalized database, before its routing
write_db $::env(RESULTS_DIR)/6_eco_placed.odb

# routing of the changed nets
# Only nets whose pins changed or moved lose their wires; every other net
# keeps its routing. An earlier version routed every signal net again after
# a repair, and on the spine that turned one slew violation into 52 others.
set after [net_pins]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}
utl::info FLW 433 "[llength $touched] nets changed and routed again: [lrange [lsort $touched] 0 19][expr {[llength $touched] > 20 ? " ..." : ""}]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The detailed router routes every net with a non-default rule again, wires
# and all: on the trial top it moved all 44 clock nets with the tree's rule,
# and the clock arrival at egress 1's port registers rose by up to 28 ps. The
# rule is taken off those nets while the router runs, so that it keeps their
# wires, and put back after.
set held_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend held_rules $net $rule
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 439 "[expr {[llength $held_rules] / 2}] nets with a non-default rule held during detailed routing"

# The router can stop on a pin that it finds no access point for
# (DRT-1231), on a net next to the changed cells. Each such pin's cell and its
# neighbours in the row are written to the log. New or resized neighbours
# within two sites of the cell get two sites of padding and are legalized
# again with everything else locked, the nets on the pin's cell and on the
# moved cells lose their wires, and routing starts again, at most four times.
proc changed_cell {inst} {
  global masters
  set name [$inst getName]
  expr {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]}
}
proc destroy_wires {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {$attempt == 4 || ![llength $pins]} {
    error $message
  }
  global_route -start_incremental
  set padded {}
  foreach {line name} $pins {
    set inst [$block findInst [string range $name 0 [string last / $name]-1]]
    if {$inst eq "NULL"} {
      error "no instance for the pin $name"
    }
    set box [$inst getBBox]
    utl::info FLW 435 "no access point at $name ([[$inst getMaster] getName] at [$box xMin] [$box yMin] [$inst getOrient])"
    foreach other [$block getInsts] {
      set near [$other getBBox]
      if {$other eq $inst || [$near yMin] != [$box yMin]
          || [$near xMax] < [$box xMin] - 2 * $site || [$near xMin] > [$box xMax] + 2 * $site} {
        continue
      }
      set changed [changed_cell $other]
      utl::info FLW 436 "  neighbour [$other getName] ([[$other getMaster] getName] at [$near xMin] [$near yMin], [expr {$changed ? "new or resized" : "unchanged"}])"
      if {$changed} {
        lappend padded $other
      }
    }
    destroy_wires $inst
  }
  if {[llength $padded]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $padded $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    foreach inst $padded {
      dpl::set_padding_inst $inst 2 2
    }
    detailed_placement
    foreach inst $padded {
      dpl::set_padding_inst $inst 0 0
    }
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach inst $padded {
      destroy_wires $inst
    }
    utl::info FLW 437 "[llength $padded] new or resized neighbours placed again with padding"
  }
  global_route -end_incremental
}

foreach {net rule} $held_rules {
  $net setNonDefaultRule $rule
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# the routed result, on a new extraction after the database is written,
# since extraction drops the wires' patches
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_final.spef
file delete $::env(DESIGN_NAME).totCap
read_parasitics $::env(RESULTS_DIR)/6_eco_final.spef
timing_open "after routing"
report_check_types -max_slew -max_capacitance -violators
utl::info FLW 438 [format "ECO in %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
