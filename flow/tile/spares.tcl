source $::env(COMMON_DIR)/spares.tcl

# a grid of clusters over the whole core, so that every unit's region holds
# some, and one more at the middle of any unit's region that the grid misses
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
set clock_net [[$block findBTerm clk] getNet]
set ring_clock_net [[$block findBTerm ring_clk] getNet]

set clusters {}
foreach point [spare_grid $box $::env(SPARE_COLUMNS) $::env(SPARE_ROWS) {}] {
  lassign $point row column x y
  lappend clusters [format "spare_r%02d_c%02d" $row $column] $x $y
}

set units {
  start    {^u_pixel_path\.u_start\.}
  edge     {^u_pixel_path\.u_edge\.}
  engines  {^u_pixel_path\.g_(engine|sum)}
  store    {^u_pixel_path\.(g_pixel_word|g_table_kind)}
  solver   {^u_solver\.}
  settings {^u_settings\.}
  bus      {^(u_pass\.|wb_|rb_)}
}
foreach {unit pattern} $units {
  if {[catch {spare_unit_region $pattern} region]} {
    puts "spares: unit $unit has no named cells, skipped"
    continue
  }
  lassign $region left bottom right top count
  set regions($unit) [list $left $bottom $right $top]
  set inside 0
  foreach {name x y} $clusters {
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      incr inside
    }
  }
  if {$inside == 0} {
    set x [expr {round(($left + $right) / 2 / 0.48) * 0.48}]
    set y [expr {round(($bottom + $top) / 2 / 3.78) * 3.78}]
    lappend clusters spare_unit_$unit $x $y
    set inside 1
  }
  puts [format "spares: unit %-8s %6d cells in %.0f %.0f %.0f %.0f, %d clusters" $unit $count $left $bottom $right $top $inside]
}

# the clusters in the settings' region clock their flops from the ring clock,
# which the register file runs on
set cells 0
set area 0.0
set ring_clusters 0
foreach {name x y} $clusters {
  lassign $regions(settings) left bottom right top
  set clock $clock_net
  if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
    set clock $ring_clock_net
    incr ring_clusters
  }
  foreach inst [spare_cluster $name $x $y $clock] {
    incr cells
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}
global_connect
spare_write_list $::env(RESULTS_DIR)/spares.txt $clusters
puts [format "spares: %d clusters, %d cells, %.0f um2, %d clusters with flops on the ring clock" \
  [expr {[llength $clusters] / 3}] $cells $area $ring_clusters]
