source $::env(LEVEL_DIR)/layout.tcl

# the placer keeps cells outside the feeder and collector regions out of them,
# so it leaves the port buffers far from their pins. They go beside their pins,
# and the regions are dropped.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [layout_core] core_left core_bottom core_right core_top
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {[$pin xMin] < ($core_left + $core_right) / 2 * $dbu ? $core_left + 2.0 : $core_right - 20.0}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getRegion] == "NULL" && [[$inst getMaster] getType] == "CORE" && ![$inst isFixed]} {
      $inst setLocation [expr {round([layout_snap $x 0.48] * $dbu)}] [$pin yMin]
      incr moved
    }
  }
}
puts "ports: $moved port buffers moved beside their pins"

source $::env(COMMON_DIR)/regions.tcl
region_release
