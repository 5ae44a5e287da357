source [file join [file dirname [info script]] draw.tcl]

# memory columns from the macros' places, the tiles from their master
set tile_x0 $die_x1
set tile_name ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq "mle_tile" && [$box xMin] / double($micron) < $tile_x0} {
    set tile_x0 [expr {[$box xMin] / double($micron)}]
    set tile_name [$inst getName]
  } elseif {[regexp {^u_bank_([0-9]+)\.} [$inst getName] -> bank]} {
    lappend west($bank) [expr {[$box xMin] / double($micron)}]
    lappend east($bank) [expr {[$box xMax] / double($micron)}]
    lappend south($bank) [expr {[$box yMin] / double($micron)}]
    lappend north($bank) [expr {[$box yMax] / double($micron)}]
  }
}
set columns {}
foreach bank [lsort -integer [array names west]] {
  lappend columns [list $bank [tcl::mathfunc::min {*}$west($bank)] [tcl::mathfunc::max {*}$east($bank)]]
  puts [format "bank %d: x %.2f to %.2f um, y %.2f to %.2f um, %d macros" $bank \
    [tcl::mathfunc::min {*}$west($bank)] [tcl::mathfunc::max {*}$east($bank)] \
    [tcl::mathfunc::min {*}$south($bank)] [tcl::mathfunc::max {*}$north($bank)] [llength $west($bank)]]
}
set columns [lsort -real -index 1 $columns]
set stack_x1 [lindex $columns end 2]
puts [format "%s at x %.2f um" $tile_name $tile_x0]

set draw {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  set layers {Metal2 "#3c78ff60" Metal3 "#ff464660" Metal4 "#e6dc3c60" Metal5 "#40e0e070"}
  foreach {layer color} $layers {
    gui::set_display_controls "Layers/$layer" color $color
  }

  # west region and the first tile's west edge, names below the die
  set_window [expr {$die_x0 - 10}] [expr {$die_y0 - 140}] [expr {$tile_x0 + 90}] [expr {$die_y1 + 10}]
  set size 22
  set row [expr {1.5 * $size * $pixel}]
  set previous ""
  foreach column $columns {
    lassign $column bank x0 x1
    text_at [expr {($x0 + $x1) / 2}] [expr {$die_y0 - $row}] $size white "bank $bank" center
    if {$previous ne "" && $x0 - $previous > 20} {
      text_at [expr {($x0 + $previous) / 2}] [expr {$die_y0 - 2 * $row}] $size light_gray "pin channel" center
    }
    set previous $x1
  }
  text_at [expr {($stack_x1 + $tile_x0) / 2}] [expr {$die_y0 - $row}] $size white "strip" center
  text_at $tile_x0 [expr {$die_y0 - $row}] $size white [regsub {^u_tile_} $tile_name "tile "]
  scale_bar $die_x0 [expr {$die_y0 - 3 * $row}] 100 $size
  set x [expr {$die_x0 + 270}]
  foreach {layer color} $layers {
    legend_entry $x [expr {$die_y0 - 3 * $row}] $size [string range $color 0 6] $layer
    set x [expr {$x + 125}]
  }
  text_at $die_x0 [expr {$die_y0 - 4 * $row}] 18 light_gray \
    "mle_top west region ([file tail [file dirname $::env(IMAGE_DEF)]]/[file tail $::env(IMAGE_DEF)]), make picture-top-west"
  save_window
}
gui::show $draw false
