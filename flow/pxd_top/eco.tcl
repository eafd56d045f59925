source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# extracted parasitics at both corners, around the SDC
set spef $::env(RESULTS_DIR)/6_final.spef
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_parasitics $spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_parasitics $spef

proc timing_open {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set failing [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  utl::info FLW 431 [format "%s: setup %.1f ps, hold %.1f ps, %d hold endpoints below zero, %d slew and %d capacitance violations" \
    $label $setup $hold $failing $slew $capacitance]
  expr {$setup < 0 || $hold < 0 || $slew > 0 || $capacitance > 0}
}

if {![timing_open "routed"]} {
  utl::info FLW 432 "nothing to repair"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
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
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*]
repair_design -verbose
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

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
timing_open "repaired, before routing"

# incremental routing
set after [net_pins]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
utl::info FLW 433 "$touched nets to route again"
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The router can stop on a pin that it finds no access point for
# (DRT-1231), on a net next to the changed cells. The nets on that pin's cell
# lose their wires as well, and routing starts again, at most four times.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {$attempt == 4 || ![llength $pins]} {
    error $message
  }
  foreach {line name} $pins {
    set inst [$block findInst [string range $name 0 [string last / $name]-1]]
    if {$inst eq "NULL"} {
      error "no instance for the pin $name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::info FLW 435 "no access point at $name, the nets on [$inst getName] are routed again"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
