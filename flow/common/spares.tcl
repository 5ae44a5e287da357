# spare clusters: a row of gates, two scan flops with reset and their own tie
# cells. Every input is tied, so a change re-ties it in metal. The flops hang
# on the compute clock root, reset and scan inputs tied off, outside the chains.
set ::spare_mix {
  inv_2    sg13g2_inv_2     {A low}
  inv_2    sg13g2_inv_2     {A low}
  nand2_1  sg13g2_nand2_1   {A high B high}
  nand2_1  sg13g2_nand2_1   {A high B high}
  nor2_1   sg13g2_nor2_1    {A low B low}
  nor2_1   sg13g2_nor2_1    {A low B low}
  a21oi_1  sg13g2_a21oi_1   {A1 low A2 low B1 low}
  o21ai_1  sg13g2_o21ai_1   {A1 high A2 high B1 high}
  xor2_1   sg13g2_xor2_1    {A low B low}
  mux2_1   sg13g2_mux2_1    {A0 low A1 low S low}
  buf_2    sg13g2_buf_2     {A low}
  flop     sg13g2_sdfrbpq_1 {D low SCD low SCE low RESET_B high CLK clock}
  flop     sg13g2_sdfrbpq_1 {D low SCD low SCE low RESET_B high CLK clock}
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    utl::error FLW 960 "no master $name for the spare cells"
  }
  return $master
}

proc spare_place {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# one cluster, its cells in a row from x at the height y (um), legalized later
proc spare_cluster {name x y clock_net} {
  set block [ord::get_db_block]
  set low_net [odb::dbNet_create $block ${name}_low]
  set high_net [odb::dbNet_create $block ${name}_high]
  set ties {}
  foreach {kind master_name pin net} {tie_low sg13g2_tielo L_LO low tie_high sg13g2_tiehi L_HI high} {
    set inst [odb::dbInst_create $block [spare_master $master_name] ${name}_$kind]
    [$inst findITerm $pin] connect [set ${net}_net]
    lappend ties $inst
  }

  set cells $ties
  set counts [dict create]
  foreach {kind master_name pins} $::spare_mix {
    dict incr counts $kind
    set inst [odb::dbInst_create $block [spare_master $master_name] ${name}_${kind}_[expr {[dict get $counts $kind] - 1}]]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect [set ${net}_net]
    }
    lappend cells $inst
  }

  set left $x
  foreach inst $cells {
    spare_place $inst $left $y
    set left [expr {$left + [[$inst getMaster] getWidth] / double([$block getDbUnitsPerMicron])}]
  }

  # placement, timing and hold repair leave the gates, ties and tie nets alone.
  # The flops stay free, because the tree builder stops on a fixed sink.
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  set_dont_touch [get_nets [list ${name}_low ${name}_high]]
  return $cells
}

# cluster origins on a grid of columns x rows over a box, skipping points in
# any of the blockages, snapped to the rows and sites
proc spare_grid {box columns rows blockages} {
  lassign $box left bottom right top
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$left + ($column + 0.5) * ($right - $left) / $columns - 30.0}]
      set y [expr {$bottom + ($row + 0.5) * ($top - $bottom) / $rows}]
      set blocked 0
      foreach blockage $blockages {
        lassign $blockage block_left block_bottom block_right block_top
        if {$x + 70.0 > $block_left && $x < $block_right && $y + 4.0 > $block_bottom && $y < $block_top} {
          set blocked 1
        }
      }
      if {!$blocked} {
        lappend points [list $row $column [expr {round($x / 0.48) * 0.48}] [expr {round($y / 3.78) * 3.78}]]
      }
    }
  }
  return $points
}

# the region that a unit's cells take up, from the 5th to the 95th percentile
# of their places in each axis
proc spare_unit_region {pattern} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs [expr {$x / $dbu}]
      lappend ys [expr {$y / $dbu}]
    }
  }
  if {[llength $xs] == 0} {
    utl::error FLW 961 "no placed cells match the unit pattern $pattern"
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {int(0.05 * [llength $xs])}]
  set high [expr {int(0.95 * [llength $xs])}]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high] [llength $xs]]
}

# spares list for the ECO and the checks: cluster, x and y of its origin (um)
proc spare_write_list {path clusters} {
  set file [open $path w]
  foreach {name x y} $clusters {
    puts $file [format "%s %.2f %.2f" $name $x $y]
  }
  close $file
}
