foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# the driving cells name the slow library, which is not loaded for the fast
# view, and a model that counts them adds their delay to every arc.
set source [open $::env(VIEW_SDC)]
set filtered $::env(VIEW_DIR)/mle_tile_$::env(VIEW_CORNER).sdc
set target [open $filtered w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $filtered

source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(VIEW_SPEF) != ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
if {$::env(VIEW_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}


# mean clock latency of the compute registers, for the top's trunk
set latency_file $::env(VIEW_DIR)/mle_tile_$::env(VIEW_CORNER).latency
file delete $latency_file
if {$::env(VIEW_PROPAGATED)} {
  source $::env(COMMON_DIR)/scan.tcl
  set flops [dict get [scan_flops_by_clock] clk]
  set total 0.0
  foreach inst $flops {
    set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
  }
  set latency [open $latency_file w]
  puts $latency [format %.4f [expr {$total / max(1, [llength $flops])}]]
  close $latency
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mle_tile_$::env(VIEW_CORNER) $::env(VIEW_DIR)/mle_tile_$::env(VIEW_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/mle_tile.lef
