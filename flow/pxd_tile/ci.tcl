set failures {}
proc fail {message} {
  upvar failures failures
  lappend failures $message
  puts "FAIL $message"
}

# design
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]

# constraints that match nothing
utl::redirectStringBegin
set error [catch {read_sdc $::env(CI_SDC)} message]
set log [utl::redirectStringEnd]
puts $log
if {$error} {
  fail "reading $::env(CI_SDC) stopped: $message"
}
foreach line [split $log "\n"] {
  if {[string match "*not found*" $line]} {
    fail "constraint matches nothing: $line"
  }
}

# unconstrained endpoints
if {![info exists ::env(CI_ENDPOINTS)] || $::env(CI_ENDPOINTS)} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set log [utl::redirectStringEnd]
  puts $log
  foreach line [split $log "\n"] {
    if {[regexp {^Warning: (.*)} $line -> problem]} {
      fail $problem
    }
  }
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set die [$block getDieArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$macro getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "[llength $macros] macros"

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $type} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    fail "supply [$net getName]: $message"
  }
}

if {[llength $failures]} {
  puts "tile-ci: [llength $failures] failures with [file tail $::env(CI_SDC)]"
  exit 1
}
puts "tile-ci: passed with [file tail $::env(CI_SDC)]"
