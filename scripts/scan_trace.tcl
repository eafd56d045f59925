proc is_scan_flop {inst} {
  return [regexp {^SDFH} [[$inst getMaster] getName]]
}

# 0 for a buffer, 1 for an inverter, -1 for any other cell
proc inversion {inst} {
  set cell [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $cell]} {
    return 0
  }
  if {[regexp {^(INV|CKINV)} $cell]} {
    return 1
  }
  return -1
}

# Loads reached from a net through buffers and inverters, each as
# {kind object inversions crossed}. The kinds are flop (a scan flop's pin
# named pin), gate (a clock gate's pin named pin), tile (a hardened tile's
# scan_enable pin, or a scan_in pin whose scan_out has no net) and port (a
# scan output). A path into a tile's scan_in[k] carries on from its
# scan_out[k], and crossed lists the tile pins entered on the way.
proc scan_loads {net pin inversions {crossed {}}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $name eq $pin} {
      lappend found [list flop $inst $inversions $crossed]
    } elseif {[regexp {^ICG} [$master getName]] && $name eq $pin} {
      lappend found [list gate $inst $inversions $crossed]
    } elseif {[$master isBlock]} {
      if {$pin eq "SE" && $name eq "scan_enable"} {
        lappend found [list tile $iterm $inversions $crossed]
      } elseif {$pin eq "SI" && [regexp {^scan_in\[(\d+)\]$} $name -> bit]} {
        set exit [$inst findITerm "scan_out\[$bit\]"]
        set next [expr {$exit eq "NULL" ? "NULL" : [$exit getNet]}]
        set path [concat $crossed [list "[$inst getName]/$name"]]
        if {$next eq "NULL"} {
          lappend found [list tile $iterm $inversions $path]
        } else {
          lappend found {*}[scan_loads $next $pin $inversions $path]
        }
      }
    } elseif {[inversion $inst] >= 0} {
      set output [$inst getFirstOutput]
      set next [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      if {$next ne "NULL"} {
        lappend found {*}[scan_loads $next $pin [expr {$inversions + [inversion $inst]}] $crossed]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inversions $crossed]
    }
  }
  return $found
}
