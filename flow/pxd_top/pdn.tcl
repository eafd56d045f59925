source $::env(PXD_ROOT)/flow/pxd_top/bumps.tcl

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows and spine
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The spine's rows run denser and busier than a tile's, and at the first
# build each M2 to M5 via stack under its repeater band carried 150 uA, so
# M5 has twice the tile's density of straps.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.256 -pitch 9.6 -offset 2.0 -starts_with POWER

# M8 and M9 mesh under the bumps
# M8 and M9 carry no signals, so their straps are as wide as the spacing rule
# for wide metal allows, 1.5 um with 1 um gaps. Every bump column has a VDD
# strap 1.25 um west of the bump centre and a VSS strap 1.25 um east of it,
# because the bumps alternate in both directions, and a pad covers three
# straps of its own net.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_xlo [expr {[$core xMin] / double($dbu)}]
set mesh_offset_x [expr {fmod([lindex $bump_x 0] - 1.25 - $core_xlo, 5.0)}]
add_pdn_stripe -grid top -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.0 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset $mesh_offset_x -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles
# The M7 straps over each tile are laid out from that tile's own origin, so
# every instance is fed at the same points of its M6 supply pins. They are
# spread evenly over the pins' length, each net at most 10 um apart.
set pin_xlo ""
set pin_xhi ""
foreach mterm [[[ord::get_db] findMaster pxd_tile] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} continue
      set pin_xlo [expr {$pin_xlo eq "" ? [$box xMin] : min($pin_xlo, [$box xMin])}]
      set pin_xhi [expr {$pin_xhi eq "" ? [$box xMax] : max($pin_xhi, [$box xMax])}]
    }
  }
}
set first [expr {$pin_xlo / double($dbu) + 0.5 + 0.272}]
set span [expr {$pin_xhi / double($dbu) - 0.5 - 0.272 - $first}]
set pairs [expr {int(ceil($span / 10.0 + 0.5))}]
set tile_strap_pitch [expr {0.064 * floor($span / ($pairs - 0.5) / 0.064)}]
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells pxd_tile -halo {0 0 0 0}
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing [expr {$tile_strap_pitch / 2 - 0.544}] \
  -pitch $tile_strap_pitch -offset $first -starts_with POWER
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}
