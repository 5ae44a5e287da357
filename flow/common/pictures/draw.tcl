foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($micron)}]
set die_y0 [expr {[$die yMin] / double($micron)}]
set die_x1 [expr {[$die xMax] / double($micron)}]
set die_y1 [expr {[$die yMax] / double($micron)}]

# window in um, and the um a pixel covers
proc set_window {x0 y0 x1 y1} {
  set ::window [list $x0 $y0 $x1 $y1]
  set ::pixel [expr {($x1 - $x0) / double($::env(IMAGE_WIDTH))}]
}

# labels are sized in pixels, positions in um
proc text_at {x y size color text {anchor "left center"}} {
  add_label -position [list $x $y] -anchor $anchor -color $color -size $size $text
}

proc legend_entry {x y size color text} {
  text_at $x $y $size $color "\u25a0"
  text_at [expr {$x + 1.8 * $size * $::pixel}] $y $size light_gray $text
}

proc scale_bar {x y length size} {
  set x [expr {round($x)}]
  gui::add_ruler $x $y [expr {$x + $length}] $y
  text_at [expr {$x + $length + $size * $::pixel}] $y $size white "$length um"
}

proc save_window {} {
  save_image -area $::window -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
}
