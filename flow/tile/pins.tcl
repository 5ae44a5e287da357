set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]

proc bus_ports {pattern} {
  set names [lmap port [get_ports $pattern] {get_name $port}]
  return [lsort -dictionary $names]
}

proc east_name {west} {
  regsub {_in(?=_|\[|$)} $west {_out} east
  return $east
}

# one slot a row, each on a Metal3 track inside its row
set row 3.78
set slot_offset 2.1
set slots [expr {int(($core_top - $core_bottom) / $row)}]
set chains 16

# scan pins at the middle of each chain's band
set reserved [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  dict set reserved [expr {int(($chain + 0.5) * $slots / $chains)}] "scan_in\[$chain\]"
}

# buses from south to north, bit 0 lowest
set west_pins [concat \
  [bus_ports rb_in_data*] rb_in_first rb_in_valid \
  [bus_ports wb_in_data*] [bus_ports wb_in_sel*] wb_in_head wb_in_valid \
  [bus_ports ring_in*] scan_ring_in]

set span [expr {[llength $west_pins] + $chains}]
set slot [expr {($slots - $span) / 2}]
set assignment [dict create]
dict for {scan_slot name} $reserved {
  dict set assignment $scan_slot $name
}
foreach name $west_pins {
  while {[dict exists $assignment $slot]} {
    incr slot
  }
  dict set assignment $slot $name
  incr slot
}
if {$slot > $slots} {
  utl::error FLW 910 "west edge holds $slots pins, $slot needed"
}

# west inputs and east outputs at one height
set pin_length 1.0
dict for {slot west} $assignment {
  set y [expr {$core_bottom + $slot * $row + $slot_offset}]
  place_pin -pin_name $west -layer Metal3 -location [list [expr {$pin_length / 2}] $y] \
    -pin_size [list $pin_length 0.2]
  place_pin -pin_name [east_name $west] -layer Metal3 \
    -location [list [expr {$width - $pin_length / 2}] $y] -pin_size [list $pin_length 0.2]
}

# clocks, resets and test on the north edge around the middle, clk in the centre
set north_pins {ring_clk ring_rst_n test_mode clk rst_n scan_en}
set spacing 4.8
set x [expr {round(($width / 2 - 3 * $spacing) / 0.48) * 0.48}]
foreach name $north_pins {
  place_pin -pin_name $name -layer Metal2 -location [list $x [expr {$height - $pin_length / 2}]] \
    -pin_size [list 0.2 $pin_length]
  set x [expr {$x + $spacing}]
}
