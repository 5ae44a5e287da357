source [file join [file dirname [info script]] draw.tcl]

# signal layers, each in a colour of its own
set layers {
  Metal2 "#3c78ffff" "Metal2 (vertical)"
  Metal3 "#ff4646ff" "Metal3 (horizontal)"
  Metal4 "#e6dc3cff" "Metal4 (vertical)"
}

set draw {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach {layer color text} $layers {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color $color
  }

  # legend and scale bar below the die
  set_window [expr {$die_x0 - 20}] [expr {$die_y0 - 190}] [expr {$die_x1 + 20}] [expr {$die_y1 + 20}]
  set size 26
  set row [expr {1.5 * $size * $pixel}]
  set y [expr {$die_y0 - $row}]
  foreach {layer color text} $layers {
    legend_entry $die_x0 $y $size [string range $color 0 6] $text
    set y [expr {$y - $row}]
  }
  scale_bar [expr {($die_x0 + $die_x1) / 2}] [expr {$die_y0 - $row}] 500 $size
  text_at $die_x0 [expr {$die_y0 - 4.3 * $row}] 20 light_gray \
    "mle_tile signal wires ([file tail [file dirname $::env(IMAGE_DEF)]]/[file tail $::env(IMAGE_DEF)]), make picture-tile-routed"
  save_window
}
gui::show $draw false
