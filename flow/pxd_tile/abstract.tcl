set view $::env(ABSTRACT_VIEW)
set out $::env(ABSTRACT_DIR)
file mkdir $out

# layout view
# write_abstract_lef blocks every occupied layer whole. On M6 the obstruction
# is replaced by one for each space between the bands, which the top routes
# in, kept one minimum spacing clear of them.
if {$view eq "lef"} {
  read_db $::env(ABSTRACT_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m6 [[ord::get_db_tech] findLayer M6]
  set spacing [$m6 getSpacing]
  set die [$block getDieArea]

  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  set bands [lsort -integer -index 0 $bands]
  set rects {}
  set bottom [$die yMin]
  foreach band $bands {
    lappend rects [list [$die xMin] $bottom [$die xMax] [expr {[lindex $band 0] - $spacing}]]
    set bottom [expr {[lindex $band 1] + $spacing}]
  }
  lappend rects [list [$die xMin] $bottom [$die xMax] [$die yMax]]

  write_abstract_lef -bloat_occupied_layers $out/pxd_tile.bloated.lef
  set source [open $out/pxd_tile.bloated.lef]
  set lef [open $out/pxd_tile.lef w]
  set in_obs 0
  set layer ""
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {$layer eq "M6"} {
        puts $lef $line
        foreach rect $rects {
          puts $lef "      RECT [join [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}]] ;"
        }
        continue
      }
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set layer ""
    } elseif {$in_obs && $layer eq "M6" && [regexp {^\s*RECT} $line]} {
      continue
    }
    puts $lef $line
  }
  close $source
  close $lef
  file delete $out/pxd_tile.bloated.lef
  utl::info FLW 941 "wrote $out/pxd_tile.lef with [llength $bands] open M6 bands"
  exit
}

# timing view at one corner
set libraries [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TC_NLDM_LIB_FILES} $view]
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(ABSTRACT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set stage [string index [file tail $::env(ABSTRACT_DB)] 0]
if {$stage >= 4} {
  set ::clock_tree_built 1
}
set port_drivers 0
source [file dirname [info script]]/../common/timing_view.tcl
read_view_sdc $::env(ABSTRACT_SDC)

set spef [file rootname $::env(ABSTRACT_DB)].spef
if {$stage >= 6 && [file exists $spef]} {
  set parasitics [list read_spef $spef]
} else {
  set parasitics [list estimate_parasitics -placement]
}
{*}$parasitics
set_clock_latency -source 0 [all_clocks]
write_view pxd_tile_$view pxd_tile $out/pxd_tile_$view.lib $parasitics
utl::info FLW 942 "wrote $out/pxd_tile_$view.lib from [file tail $::env(ABSTRACT_DB)]"
