# layout picture for the README, from a placed or routed database
read_db $::env(LAYOUT_DB)

proc save_layout_picture {} {
  gui::fit

  # the supply meshes hide the floorplan
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false

  # instances to mark, drawn over the cells alone
  if {[info exists ::env(LAYOUT_HIGHLIGHT)]} {
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    set marked [select -type Inst -name $::env(LAYOUT_HIGHLIGHT) -highlight 0]
    gui::clear_selections
    if {$marked == 0} {
      utl::error FLW 331 "no instance matches $::env(LAYOUT_HIGHLIGHT)"
    }
    utl::info FLW 332 "$marked instances marked"
  }

  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / $::env(LAYOUT_HEIGHT_PX)}] $::env(LAYOUT_IMAGE)
}

gui::show save_layout_picture false
