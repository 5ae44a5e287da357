proc layout_block {} {
  return [ord::get_db_block]
}

proc layout_um {value} {
  return [expr {$value / double([[layout_block] getDbUnitsPerMicron])}]
}

proc layout_snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc layout_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    utl::error FLW 920 "no master $name"
  }
  return $master
}

proc layout_die {} {
  set die [[layout_block] getDieArea]
  return [list [layout_um [$die xMin]] [layout_um [$die yMin]] [layout_um [$die xMax]] [layout_um [$die yMax]]]
}

proc layout_core {} {
  set core [[layout_block] getCoreArea]
  return [list [layout_um [$core xMin]] [layout_um [$core yMin]] [layout_um [$core xMax]] [layout_um [$core yMax]]]
}

# tiles

proc layout_tile_size {} {
  set master [layout_master mle_tile]
  return [list [layout_um [$master getWidth]] [layout_um [$master getHeight]]]
}

# tiles stand in a row against the east region, under the corridor. Their
# origins sit on the Metal2 and Metal3 tracks, so their pins meet the top's.
proc layout_tile_origin {index} {
  lassign [layout_die] die_left die_bottom die_right die_top
  lassign [layout_core] core_left core_bottom core_right core_top
  lassign [layout_tile_size] width height
  set pitch [expr {$width + $::env(TILE_CHANNEL)}]
  set east [expr {$die_right - $::env(EAST_REGION) - $width}]
  set x [layout_snap [expr {$east - (3 - $index) * $pitch}] 0.48]
  set y [layout_snap [expr {$core_top - $::env(CORRIDOR) - $height}] 0.42]
  return [list $x $y]
}

proc layout_corridor {} {
  lassign [layout_core] core_left core_bottom core_right core_top
  lassign [layout_tile_size] width height
  lassign [layout_tile_origin 0] x y
  return [list $core_left [expr {$y + $height}] $core_right $core_top]
}

proc layout_west_region {} {
  lassign [layout_core] core_left core_bottom core_right core_top
  lassign [layout_tile_origin 0] x y
  lassign [layout_corridor] corridor_left corridor_bottom
  return [list $core_left $core_bottom [expr {$x - $::env(TILE_CHANNEL)}] $corridor_bottom]
}

proc layout_east_region {} {
  lassign [layout_core] core_left core_bottom core_right core_top
  lassign [layout_tile_size] width height
  lassign [layout_tile_origin 3] x y
  lassign [layout_corridor] corridor_left corridor_bottom
  return [list [expr {$x + $width}] $core_bottom $core_right $corridor_bottom]
}

# memories

proc layout_sram_size {} {
  set master [layout_master RM_IHPSG13_1P_256x32_c2_bm_bist]
  return [list [layout_um [$master getWidth]] [layout_um [$master getHeight]]]
}

# each bank is a column of four macros turned upright, slice 0 at the south.
# banks 0 and 1 face each other across one pin channel and banks 2 and 3
# across another, so the macros of the even banks are turned R90 (pins east)
# and those of the odd banks MXR90 (pins west), which keeps every pin at the
# same height in all four banks. The stack is centred on the tile's window
# bus pins, which its read data feeds.
proc layout_sram_columns {} {
  lassign [layout_sram_size] length depth
  lassign [layout_west_region] left
  set x [expr {$left + $::env(SRAM_WEST_MARGIN)}]
  set columns {}
  foreach step [list $::env(SRAM_CHANNEL) $::env(SRAM_COLUMN_GAP) $::env(SRAM_CHANNEL) 0] {
    lappend columns [layout_snap $x 0.48]
    set x [expr {[lindex $columns end] + $depth + $step}]
  }
  return $columns
}

proc layout_sram_stack {} {
  lassign [layout_sram_size] length depth
  lassign [layout_west_region] left bottom right top
  set height [expr {4 * $length + 3 * $::env(SRAM_STACK_GAP)}]
  set pins {}
  lassign [layout_tile_origin 0] tile_x tile_y
  foreach mterm [[layout_master mle_tile] getMTerms] {
    if {[string match {wb_in_data*} [$mterm getName]]} {
      set box [$mterm getBBox]
      lappend pins [expr {$tile_y + [layout_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
  }
  set centre [expr {([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2}]
  set bottom [expr {max($bottom + $::env(SRAM_WEST_MARGIN), min($centre - $height / 2, $top - $::env(SRAM_WEST_MARGIN) - $height))}]
  return [list [layout_snap $bottom 0.42] [expr {[layout_snap $bottom 0.42] + $height}]]
}

proc layout_sram_place {bank slice} {
  lassign [layout_sram_size] length depth
  lassign [layout_sram_stack] stack_bottom
  set x [lindex [layout_sram_columns] $bank]
  set y [layout_snap [expr {$stack_bottom + $slice * ($length + $::env(SRAM_STACK_GAP))}] 0.42]
  return [list $x $y [expr {$bank % 2 == 0 ? "R90" : "MXR90"}]]
}

# the pin channel of a pair of banks, between their facing pin edges.
proc layout_sram_channel {pair} {
  lassign [layout_sram_size] length depth
  lassign [layout_sram_stack] bottom top
  set columns [layout_sram_columns]
  return [list [expr {[lindex $columns [expr {2 * $pair}]] + $depth}] $bottom [lindex $columns [expr {2 * $pair + 1}]] $top]
}

# the strip of the west region east of the memories, which holds the read
# registers, the ingress, the dispatcher and the window bus register. The
# memories block Metal1 to Metal4, so their inputs and read data cross over
# them on Metal5.
proc layout_sram_strip {} {
  lassign [layout_sram_size] length depth
  lassign [layout_west_region] left bottom right top
  set east [expr {[lindex [layout_sram_columns] 3] + $depth}]
  return [list [expr {$east + $::env(SRAM_COLUMN_GAP)}] $bottom $right $top]
}

# dictionary order compares the numbers in the names, so banks come in order
proc layout_srams {} {
  set srams {}
  foreach inst [[layout_block] getInsts] {
    if {[[$inst getMaster] getName] == "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
      lappend srams [list [$inst getName] $inst]
    }
  }
  if {[llength $srams] != 16} {
    utl::error FLW 921 "expected 16 memories, found [llength $srams]"
  }
  return [lmap item [lsort -dictionary -index 0 $srams] {lindex $item 1}]
}

proc layout_tiles {} {
  set tiles {}
  for {set index 0} {$index < 4} {incr index} {
    set inst [[layout_block] findInst u_tile_$index]
    if {$inst == "NULL"} {
      utl::error FLW 922 "no instance u_tile_$index"
    }
    lappend tiles $inst
  }
  return $tiles
}
