# signal slew margin of both levels' ECOs
# The last design repair holds every signal pin to 90% of its limit: 288 ps
# against the cells' 320 ps (doc/constraints.rst). Sign-off's extraction is
# the one each ECO reads (in run release_1_0_1 the same to 0.01 ps at every
# input pin over 200 ps), so a pin that the repair leaves alone keeps its
# figure at sign-off, and 288 ps leaves 16 ps below the 304 ps at which a
# pin is within 5% of the limit for the nets that it changes and routes
# again. The ECO runs when a signal pin is over 288 ps too.
set ::slew_margin 10

# signal input pins over a threshold (ps), and the worst of them
proc signal_slew_over {threshold} {
  set count 0
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin] || [sta::pin_direction $pin] ne "input"} continue
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq "" || $vertex eq "NULL"} continue
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $threshold} {
      incr count
    }
  }
  return [list $count $worst $worst_pin]
}
