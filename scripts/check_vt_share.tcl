# SLVT share of the cells in a database: at most 35% of the cells that
# carry logic (taps, fill and decap are physical only and are left out)
read_db $::env(CHECK_DB)

set limit 35.0
set cells 0
set slvt 0

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} {
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP|FILLERxp)} $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}

if {$cells == 0} {
  puts "FAIL no logic cells in $::env(CHECK_DB)"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt_cells %d of %d, %.1f%% (at most %.0f%%)" $slvt $cells $share $limit]
if {$share > $limit} {
  puts "FAIL SLVT share over the limit"
  exit 1
}
puts "PASS SLVT share"
