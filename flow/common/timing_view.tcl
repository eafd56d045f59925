# Timing view of one level at one corner, written by write_timing_model and
# completed here. Sourced by flow/pxd_tile/abstract.tcl and
# flow/pxd_top/abstract.tcl once the design, its parasitics and its SDC are
# loaded for that corner alone.
#
# write_timing_model sets the SDC's port delays, port loads, derates and
# clock insertion aside while it times, so every figure of the view is
# without on-chip-variation derates. The SDC is read here without its port
# delays (read_view_sdc), which changes nothing in what the writer does and
# leaves no port delay behind for the figures below. Four things are
# completed here:
#
# - Clock-tree path. write_timing_model picks the earliest and the latest
#   register clock pin by their latency with a macro's internal clock
#   latency added, but writes the pin's latency without it. At the top the
#   latest pin is a tile's clock pin, so its maximum lacked the tile's own
#   tree (slow view 258.4 ps where the tile registers are reached at about
#   494), and the fast view's minimum (a top register, 259.8 ps) came out
#   above its maximum (a tile pin without its tree, 175.0 ps). The figures
#   are taken again here from report_clock_latency -include_internal_latency,
#   without derates, as the rest of the view.
# - Clock-to-output delay. write_timing_model takes each output's delay
#   without a load and adds its driver's table from the Liberty, which
#   leaves out the block's own wire between driver and pin: at the top's SDC
#   load its slow view was up to 27 ps short of the netlist (warp_data, whose
#   drivers stand in the egress units, away from the edge). Each value of
#   each table is timed again here on the netlist, with that load on the
#   pin. Liberty holds one table for an arc at a corner, and the earliest
#   arrival at an output is up to 28 ps (slow) before the latest, so two
#   views are written for each corner: NAME.lib with the latest arrival
#   (setup, and the view to read alone) and NAME_min.lib with the earliest
#   (hold: read_liberty -min). Their other arcs are the same.
# - Input slew limit. write_timing_model gives the input pins no
#   max_transition. Every input gets the standard cells' own 320 ps, the
#   limit the block was signed with. Without a limit the top once left a
#   358 um ring wire unbuffered, whose 1.6 ns edge slowed the tile's input
#   hold buffer by 330 ps.
# - Output load limit. Every output gets a max_capacitance: its driver's
#   Liberty limit at this corner less the block's own wire and pins on the
#   net, the external load at which the block's electrical check would reach
#   that limit.

# a hardened block's view, with its earliest-arrival twin for min analysis
proc read_block_view {path} {
  set twin [file rootname $path]_min.lib
  if {![file exists $twin]} {
    utl::error FLW 972 "$path has no twin $twin"
  }
  read_liberty -max $path
  read_liberty -min $twin
}

# the SDC without its port delays
proc read_view_sdc {path} {
  rename ::set_input_delay ::view_set_input_delay
  rename ::set_output_delay ::view_set_output_delay
  proc ::set_input_delay {args} {}
  proc ::set_output_delay {args} {}
  set code [catch {read_sdc $path} result]
  rename ::set_input_delay {}
  rename ::set_output_delay {}
  rename ::view_set_input_delay ::set_input_delay
  rename ::view_set_output_delay ::set_output_delay
  if {$code} {
    utl::error FLW 968 "read_sdc $path: $result"
  }
}

proc view_no_derates {} {
  foreach early_late {-early -late} {
    foreach kind {-cell_delay -net_delay -cell_check} {
      set_timing_derate $early_late $kind 1.0
    }
  }
}

# {rise rise min} -> value, from report_clock_latency
proc view_clock_tree {} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 5
  set report [sta::redirect_string_end]
  set figures [dict create]
  set edges ""
  foreach line [split $report "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
      set edges [list $from $to]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> min max]} {
      if {$edges eq ""} {
        utl::error FLW 960 "clock latency report: latency line before its edges: $line"
      }
      dict set figures [list {*}$edges min] $min
      dict set figures [list {*}$edges max] $max
      set edges ""
    }
  }
  foreach key {{rise rise min} {rise rise max} {fall fall min} {fall fall max}} {
    if {![dict exists $figures $key]} {
      utl::error FLW 961 "clock latency report has no $key figure:\n$report"
    }
  }
  return $figures
}

# port -> external load limit (fF): the driver's limit less the net's
# capacitance other than the SDC's load on the port
proc view_load_limits {} {
  set limits [dict create]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    sta::redirect_string_begin
    report_check_types -max_capacitance -net [get_nets $name] -verbose
    set report [sta::redirect_string_end]
    if {![regexp {max capacitance\s+(-?[0-9.]+)} $report -> limit]
        || ![regexp {\n\s*capacitance\s+(-?[0-9.]+)} $report -> load]} {
      utl::error FLW 962 "no capacitance check on output $name:\n$report"
    }
    set port_load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
    dict set limits $name [format %.2f [expr {$limit - ($load - $port_load)}]]
  }
  return $limits
}

# {port edge load max|min} -> latest and earliest arrival (ps) of the
# output's edge after the clock's edge, at each load in loads
proc view_clock_to_output {loads parasitics} {
  set clock [get_clocks clk]
  set period [get_property $clock period]
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
  set_output_delay 0 -clock $clock [all_outputs]
  set delays [dict create]
  foreach load $loads {
    set_load $load [all_outputs]
    uplevel #0 $parasitics
    foreach port [all_outputs] {
      foreach edge {rise fall} {
        foreach min_max {max min} {
          set slack [get_property $port slack_${min_max}_$edge]
          if {![string is double -strict $slack] || abs($slack) > 1e20} {
            utl::error FLW 969 "no timed path to [get_full_name $port] ($edge $min_max, $slack)"
          }
          # setup: required at the period; hold: required at 0
          set arrival [expr {$min_max eq "max" ? $period - $slack : $slack}]
          dict set delays [list [get_full_name $port] $edge $load $min_max] $arrival
        }
      }
    }
  }
  return $delays
}

# the model's text with the figures above; the clock-to-output tables carry
# the latest (max) or the earliest (min) arrival
proc view_rewrite {text path min_max tree limits delays} {
  set view [open $path w]
  set pin ""
  set tree_type ""
  set edge_type ""
  set sense ""
  set table ""
  set index ""
  set replaced 0
  set tables 0
  set outputs 0
  foreach line [split [string trimright $text "\n"] "\n"] {
    if {$min_max eq "min" && [regexp {^library \((\S+)\) \{$} $line -> name]} {
      set line "library (${name}_min) \{"
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*bus\("([^"]+)"\)} $line]} {
      set pin ""
    } elseif {[regexp {^\s*timing_type : (min|max)_clock_tree_path;} $line -> tree_type]} {
      set edge_type ""
    } elseif {[regexp {^\s*timing_type : rising_edge;} $line]} {
      set tree_type ""
      set edge_type rising_edge
    } elseif {[regexp {^\s*timing_type : } $line]} {
      set tree_type ""
      set edge_type ""
    } elseif {[regexp {^\s*timing_sense : (\S+);} $line -> sense]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(scalar\)} $line -> table]} {
    } elseif {$edge_type ne "" && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
      set index ""
    } elseif {$edge_type ne "" && [regexp {^\s*index_1\("([^"]*)"\);} $line -> index]} {
    } elseif {$edge_type ne "" && [regexp {^(cell_rise|cell_fall)$} $table]
              && [regexp {^(\s*)values\("[^"]*"\);} $line -> indent]} {
      if {$index eq "" || $pin eq ""} {
        utl::error FLW 970 "clock-to-output table of '$pin' without its loads"
      }
      set edge [dict get {cell_rise rise cell_fall fall} $table]
      set values [lmap load [split $index ","] {
        format %.5f [dict get $delays [list $pin $edge [string trim $load] $min_max]]
      }]
      set line "${indent}values(\"[join $values ,]\");"
      set table ""
      incr tables
    } elseif {$tree_type ne "" && $table ne "" && [regexp {^(\s*)values\("[^"]*"\);} $line -> indent]} {
      if {$sense ne "positive_unate"} {
        utl::error FLW 963 "clock-tree path of sense $sense on $pin: not handled"
      }
      set edge [dict get {cell_rise rise cell_fall fall} $table]
      set line "${indent}values(\"[dict get $tree [list $edge $edge $tree_type]]\");"
      set table ""
      incr replaced
    }
    puts $view $line
    if {[regexp {^(\s*)direction : input;} $line -> indent]} {
      puts $view "${indent}max_transition : 320;"
    } elseif {$pin ne "" && [regexp {^(\s*)direction : output;} $line -> indent]} {
      if {![dict exists $limits $pin]} {
        utl::error FLW 964 "output $pin of the view has no load limit"
      }
      puts $view "${indent}max_capacitance : [dict get $limits $pin];"
      incr outputs
    }
  }
  close $view
  if {$replaced != 4} {
    utl::error FLW 965 "$path: $replaced clock-tree path values replaced, 4 expected"
  }
  if {$tables != 2 * [dict size $limits]} {
    utl::error FLW 971 "$path: $tables clock-to-output tables timed again, [expr {2 * [dict size $limits]}] expected"
  }
  if {$outputs != [dict size $limits]} {
    utl::error FLW 966 "$path: $outputs outputs given a load limit, [dict size $limits] expected"
  }
}

# parasitics: the command that loads the design's parasitics again. Once a
# net's parasitics have been reduced, OpenSTA keeps their total as a floor
# when a port's load changes afterwards: at a lower load the old total
# stands, with the difference called wire. The parasitics are therefore
# loaded again after write_timing_model (which times with the port loads
# set aside) and after each change of load below.
proc write_view {library cell path parasitics} {
  set model $path.model
  write_timing_model -library_name $library -cell_name $cell $model
  uplevel #0 $parasitics

  view_no_derates
  set tree [view_clock_tree]
  set limits [view_load_limits]
  set source [open $model]
  set text [read $source]
  close $source
  set loads [list]
  foreach {- index} [regexp -all -inline {index_1\("([^"]*)"\)} $text] {
    foreach load [split $index ","] {
      lappend loads [string trim $load]
    }
  }
  set delays [view_clock_to_output [lsort -unique -real $loads] $parasitics]

  foreach {file min_max} [list $path max [file rootname $path]_min.lib min] {
    view_rewrite $text $file $min_max $tree $limits $delays
  }
  file delete $model
  utl::info FLW 967 "[file tail $path] and its _min twin: clock-tree path [join [lmap key {{rise rise min} {rise rise max} {fall fall min} {fall fall max}} {dict get $tree $key}] { }] ps (rise min, rise max, fall min, fall max); [dict size $limits] output load limits"
}
