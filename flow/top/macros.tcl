source $::env(LEVEL_DIR)/layout.tcl

# tiles, one master in one orientation
set index 0
foreach tile [layout_tiles] {
  place_macro -macro_name [$tile getName] -location [layout_tile_origin $index] -orientation R0 -exact
  $tile setPlacementStatus FIRM
  incr index
}

# memories, bank by bank from the south
set index 0
foreach sram [layout_srams] {
  lassign [layout_sram_place [expr {$index / 4}] [expr {$index % 4}]] x y orientation
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orientation -exact
  $sram setPlacementStatus FIRM
  incr index
}
