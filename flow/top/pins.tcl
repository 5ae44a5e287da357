source $::env(LEVEL_DIR)/layout.tcl

proc bus_ports {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

proc place_west {names bottom pitch} {
  set y $bottom
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list 0.5 [layout_snap $y 0.42]] -pin_size {1.0 0.2}
    set y [expr {$y + $pitch}]
  }
}

# pins of one group are spread over the middle of a band of the west edge
proc place_in_band {names bottom top} {
  set pitch [expr {max(0.84, min(5.04, [layout_snap [expr {($top - $bottom - 10.0) / [llength $names]}] 0.42]))}]
  set span [expr {$pitch * ([llength $names] - 1)}]
  place_west $names [expr {($bottom + $top - $span) / 2}] $pitch
}

# clocks, resets and test into the corridor
lassign [layout_corridor] left bottom right top
place_west {clk ring_clk rst_n ring_rst_n scan_en test_mode} [expr {$bottom + 5.04}] 5.04

# the window link enters south of the memory stack, toward the ingress, and
# the ring and scan inputs north of it, toward the tiles' ring pins
lassign [layout_west_region] west_left west_bottom west_right west_top
lassign [layout_sram_stack] stack_bottom stack_top
place_in_band [concat win_valid win_first [bus_ports win_data*] win_credit] $west_bottom $stack_bottom
place_in_band [concat [bus_ports ring_in*] scan_ring_in [bus_ports scan_in*]] $stack_top $west_top

lassign [layout_die] die_left die_bottom die_right die_top

# results, ring and scan outputs leave at the height of the last tile's
# outputs of the same bit, so the collector's wires run straight.
set tile_master [layout_master mle_tile]
lassign [layout_tile_origin 3] tile_x tile_y
set east_pins [dict create rb_out_valid res_valid rb_out_first res_first scan_ring_out scan_ring_out]
foreach name [bus_ports res_data*] {
  dict set east_pins [string map {res_data rb_out_data} $name] $name
}
foreach name [concat [bus_ports ring_out*] [bus_ports scan_out*]] {
  dict set east_pins $name $name
}
dict for {tile_pin port} $east_pins {
  set mterm [$tile_master findMTerm $tile_pin]
  if {$mterm == "NULL"} {
    utl::error FLW 923 "tile has no pin $tile_pin"
  }
  set box [$mterm getBBox]
  set y [expr {$tile_y + [layout_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  place_pin -pin_name $port -layer Metal3 -location [list [expr {$die_right - 0.5}] $y] -pin_size {1.0 0.2}
}
