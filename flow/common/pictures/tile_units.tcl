source [file join [file dirname [info script]] draw.tcl]

# units by instance name, in highlight groups 0 to 7
set units {
  start    0 green   {^u_pixel_path\.u_start\.}  "start estimate"
  edge     4 red     {^u_pixel_path\.u_edge\.}   "edge unit"
  engines  2 cyan    {^u_pixel_path\.g_(engine|sum)} "pixel engines and sums"
  solver   3 magenta {^u_solver\.}               "solver"
  settings 1 yellow  {^u_settings\.}             "settings"
  bus      7 blue    {^(u_pass\.|wb_|rb_)}       "bus registers and pass logic"
}
set entries [concat $units {rest - gray - "pixel store, tables and other logic"}]
set spare_pattern {^spare_}
set spare_clusters {}

# Synthesis keeps the hierarchy only in register and tie cell names, so the
# unnamed logic takes the unit of its nearest named neighbours, pass by pass.
# Nets of more than 24 pins (clocks, resets, scan enable) link no neighbours.
set unnamed {^(_[0-9]+_|[a-z_]+[0-9]+)$}
set open {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {[regexp $spare_pattern [$inst getName]]} {
    if {[string match *_tie_low [$inst getName]]} {
      lappend spare_clusters $inst
    }
    continue
  }
  set id [$inst getId]
  set cell($id) $inst
  set unit($id) rest
  foreach {name group color pattern text} $units {
    if {[regexp $pattern [$inst getName]]} {
      set unit($id) $name
      break
    }
  }
  if {$unit($id) eq "rest" && [regexp $unnamed [$inst getName]]} {
    set unit($id) ""
    lappend open $id
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set ids {}
  foreach iterm [$net getITerms] {
    set id [[$iterm getInst] getId]
    if {[info exists cell($id)]} {
      lappend ids $id
    }
  }
  if {[llength $ids] > 24} {
    continue
  }
  foreach a $ids {
    foreach b $ids {
      if {$a != $b} {
        lappend near($a) $b
      }
    }
  }
}

while {[llength $open] > 0} {
  set still {}
  set found {}
  foreach id $open {
    array unset votes
    set best ""
    set most 0
    if {[info exists near($id)]} {
      foreach other $near($id) {
        set name $unit($other)
        if {$name ne "" && [incr votes($name)] > $most} {
          set most $votes($name)
          set best $name
        }
      }
    }
    if {$best eq ""} {
      lappend still $id
    } else {
      lappend found $id $best
    }
  }
  foreach {id name} $found {
    set unit($id) $name
  }
  if {[llength $still] == [llength $open]} {
    break
  }
  set open $still
}
foreach id $open {
  set unit($id) rest
}

# where each unit sits: cells, and the middle 80% of their x and y
proc middle {values} {
  set values [lsort -real $values]
  set count [llength $values]
  return [format "%4.0f to %4.0f" [lindex $values [expr {$count / 10}]] [lindex $values [expr {$count * 9 / 10}]]]
}
foreach id [array names cell] {
  set box [$cell($id) getBBox]
  lappend xs($unit($id)) [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  lappend ys($unit($id)) [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}
puts [format "%-36s %-8s %7s  %-14s  %-14s" unit colour cells "x (um)" "y (um)"]
foreach {name group color pattern text} $entries {
  puts [format "%-36s %-8s %7d  %s    %s" $text $color [llength $xs($name)] [middle $xs($name)] [middle $ys($name)]]
}

set draw {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Instances/Physical/*" visible false

  foreach {name group color pattern text} $units {
    set highlight($name) $group
  }
  foreach id [array names cell] {
    if {[info exists highlight($unit($id))]} {
      gui::highlight_inst [$cell($id) getName] $highlight($unit($id))
    }
  }

  # spare clusters as white marks at their tie-low cells
  foreach inst $spare_clusters {
    set box [$inst getBBox]
    text_at [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] 14 white "\u25a0" "center"
  }

  # legend and scale bar below the die
  set_window [expr {$die_x0 - 20}] [expr {$die_y0 - 300}] [expr {$die_x1 + 20}] [expr {$die_y1 + 20}]
  set size 24
  set row [expr {1.5 * $size * $pixel}]
  set column [expr {$die_x0 + 0.45 * ($die_x1 - $die_x0)}]
  set index 0
  foreach {name group color pattern text} $entries {
    legend_entry [expr {$index < 4 ? $die_x0 : $column}] [expr {$die_y0 - ($index % 4 + 1) * $row}] $size $color $text
    incr index
  }
  legend_entry $die_x0 [expr {$die_y0 - 5 * $row}] $size white "spare cell clusters ([llength $spare_clusters])"
  scale_bar $column [expr {$die_y0 - 5 * $row}] 500 $size
  text_at $die_x0 [expr {$die_y0 - 6.2 * $row}] 18 light_gray \
    "mle_tile placement ([file tail [file dirname $::env(IMAGE_DEF)]]/[file tail $::env(IMAGE_DEF)]), make picture-tile-units"
  save_window
}
gui::show $draw false
