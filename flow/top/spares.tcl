source $::env(COMMON_DIR)/spares.tcl

# clusters on a grid over the west region, clear of the memories, and a
# column of them in the east region
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set clock_net [[$block findBTerm clk] getNet]

set memories {}
foreach inst [layout_srams] {
  set box [$inst getBBox]
  lappend memories [list [expr {[$box xMin] / $dbu - 10.0}] [expr {[$box yMin] / $dbu - 10.0}] \
    [expr {[$box xMax] / $dbu + 10.0}] [expr {[$box yMax] / $dbu + 10.0}]]
}

set clusters {}
foreach {region box columns rows} [list west [layout_west_region] $::env(SPARE_WEST_COLUMNS) $::env(SPARE_WEST_ROWS) \
    east [layout_east_region] 1 $::env(SPARE_EAST_ROWS)] {
  set count 0
  foreach point [spare_grid $box $columns $rows $memories] {
    lassign $point row column x y
    lappend clusters [format "spare_%s_r%02d_c%02d" $region $row $column] [expr {max($x, [lindex $box 0] + 2.0)}] $y
    incr count
  }
  puts "spares: $region region $box, $count clusters"
}

set cells 0
set area 0.0
foreach {name x y} $clusters {
  foreach inst [spare_cluster $name $x $y $clock_net] {
    incr cells
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}
global_connect
spare_write_list $::env(RESULTS_DIR)/spares.txt $clusters
puts [format "spares: %d clusters, %d cells, %.0f um2" [expr {[llength $clusters] / 3}] $cells $area]
