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

# two columns of four facing pairs against the west edge, one pair row a bank.
# the lower macro of a pair is mirrored, so both pin edges face the channel.
proc layout_sram_place {bank slice} {
  set master [layout_master RM_IHPSG13_1P_256x32_c2_bm_bist]
  set width [layout_um [$master getWidth]]
  set height [layout_um [$master getHeight]]
  lassign [layout_west_region] left bottom right top
  set pair [expr {2 * $height + $::env(SRAM_CHANNEL)}]
  set stack [expr {4 * $pair + 3 * $::env(SRAM_PAIR_GAP)}]
  set stack_bottom [expr {$bottom + ($top - $bottom - $stack) / 2}]
  set column [expr {$slice / 2}]
  set x [layout_snap [expr {$left + $::env(SRAM_WEST_MARGIN) + $column * ($width + $::env(SRAM_COLUMN_GAP))}] 0.48]
  set y [layout_snap [expr {$stack_bottom + $bank * ($pair + $::env(SRAM_PAIR_GAP))}] 0.42]
  if {$slice % 2 == 0} {
    return [list $x $y MX]
  }
  # the upper macro rounds up, so the channel keeps at least its width
  set y [expr {ceil(($y + $height + $::env(SRAM_CHANNEL)) / 0.42 - 1e-6) * 0.42}]
  return [list $x $y R0]
}

# the channel of a bank, between the pin edges of its pair.
proc layout_sram_channel {bank} {
  set master [layout_master RM_IHPSG13_1P_256x32_c2_bm_bist]
  set width [layout_um [$master getWidth]]
  set height [layout_um [$master getHeight]]
  lassign [layout_sram_place $bank 0] x lower
  lassign [layout_sram_place $bank 1] x upper
  return [list $x [expr {$lower + $height}] [expr {$x + 2 * $width + $::env(SRAM_COLUMN_GAP)}] $upper]
}

# the strip of the west region east of the memory columns, which alone
# joins the banks upright, since the memories block Metal1 to Metal4.
proc layout_sram_strip {} {
  lassign [layout_west_region] left bottom right top
  lassign [layout_sram_channel 0] channel_left channel_bottom channel_right
  return [list [expr {$channel_right + $::env(SRAM_COLUMN_GAP) / 2}] $bottom $right $top]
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
