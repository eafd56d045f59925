source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set start [clock seconds]

# The ECO's router can end with violations that its 64 iterations do not
# clear, after a restart on a pin without an access point. The nets named in
# its report lose their wires, are routed globally again around the rest,
# and the detailed router starts from those routes.
proc report_nets {file} {
  set names {}
  set count 0
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {[string match "*violation type:*" $line]} {
      incr count
    }
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      lappend names $name
    }
  }
  close $report
  list $count [lsort -unique $names]
}

lassign [report_nets $::env(REPORTS_DIR)/6_eco_drc.rpt] count names
if {$count == 0} {
  utl::info FLW 462 "the ECO's routing has no violation, nothing to repair"
  exit
}

global_route -start_incremental
set ripped 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr ripped
  }
}
utl::info FLW 460 "$count routing violations of the ECO, $ripped nets named in them lose their wires"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt

# The tree's non-default rules are held off, as in the ECO, so that the
# router keeps the clock nets' wires. A clock net named in the report is
# routed again without its rule.
set held_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend held_rules $net $rule
    $net setNonDefaultRule NULL
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_repair_drc.rpt -droute_end_iter 64 -verbose 1
foreach {net rule} $held_rules {
  $net setNonDefaultRule $rule
}

lassign [report_nets $::env(REPORTS_DIR)/6_eco_repair_drc.rpt] left names
if {$left > 0} {
  error "$left routing violations left after the repair"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
utl::info FLW 461 "routing repaired in [format %.1f [expr {([clock seconds] - $start) / 60.0}]] min"
