source $::env(LEVEL_DIR)/layout.tcl

# the placer keeps cells outside the feeder and collector regions out of them,
# so it leaves the port buffers far from their pins. They go beside their pins,
# and the regions are dropped. The buffers are kept from later repairs, whose
# rebuilt logic took some out and left those ports without a buffer. The scan
# ports are left to the chains, which get buffers of their own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [layout_core] core_left core_bottom core_right core_top
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [regexp {^scan_(in|out|ring_in|ring_out)(\[|$)} [$bterm getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {[$pin xMin] < ($core_left + $core_right) / 2 * $dbu ? $core_left + 2.0 : $core_right - 20.0}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getRegion] == "NULL" && [[$inst getMaster] getType] == "CORE" && ![$inst isFixed]} {
      $inst setLocation [expr {round([layout_snap $x 0.48] * $dbu)}] [$pin yMin]
      $inst setDoNotTouch 1
      incr moved
    }
  }
}
puts "ports: $moved port buffers moved beside their pins"

# timing-driven placement takes out a port buffer that timing does not need
source $::env(COMMON_DIR)/port_buffers.tcl
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0
      || [regexp {^scan_(in|out|ring_in|ring_out)(\[|$)} [$bterm getName]] || [port_buffered $bterm]} {
    continue
  }
  port_buffer $bterm
  incr added
}
puts "ports: $added ports buffered again"

source $::env(COMMON_DIR)/regions.tcl
region_release
