source $::env(LEVEL_DIR)/layout.tcl
source $::env(LEVEL_DIR)/trunk.tcl

# the compute clock runs from its west pin along the corridor to the middle of
# the tile row, and splits there into equal branches to the four tiles' clock
# pins. Branches from the same point lead to the feeder and the collector,
# whose trees are built below their taps.

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# loads of the clock port, by where they sit
lassign [layout_west_region] west_left west_bottom west_right west_top
set tile_loads {}
set sram_loads {}
set feeder_loads {}
set collector_loads {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  if {$master_name == "mle_tile"} {
    lappend tile_loads $iterm
  } elseif {$master_name == "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    lappend sram_loads $iterm
  } elseif {[lindex [$inst getLocation] 0] < [expr {$west_right * [$block getDbUnitsPerMicron]}]} {
    lappend feeder_loads $iterm
  } else {
    lappend collector_loads $iterm
  }
}
foreach iterm [concat $tile_loads $sram_loads $feeder_loads $collector_loads] {
  $iterm disconnect
}
puts "clock: [llength $tile_loads] tile pins, [llength $sram_loads] memories, [llength $feeder_loads] feeder\
  and [llength $collector_loads] collector sinks"

# trunk row in the middle of the corridor
lassign [layout_core] core_left core_bottom core_right core_top
lassign [layout_corridor] corridor_left corridor_bottom corridor_right corridor_top
set rows [trunk_rows $corridor_bottom $corridor_top [expr {$core_left + 10.0}] [expr {$core_right - 10.0}]]
set y [lindex $rows [expr {[llength $rows] / 2}]]

# tile clock pins and the middle of the row
set pins {}
for {set tile 0} {$tile < 4} {incr tile} {
  set box [[[$block findInst u_tile_$tile] findITerm clk] getBBox]
  lappend pins [layout_um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set middle [expr {([lindex $pins 1] + [lindex $pins 2]) / 2}]
set left_branch [expr {([lindex $pins 0] + [lindex $pins 1]) / 2}]
set right_branch [expr {([lindex $pins 2] + [lindex $pins 3]) / 2}]

# root at the west pin, then the trunk to the middle
set root [trunk_buffer clk_root [expr {$core_left + 10.0}] $y $clock_net]
set centre [trunk_run clk_trunk [expr {$core_left + 10.0}] $middle $y $root]

# two levels of equal branches to the tile pins
set left [trunk_run clk_left $middle $left_branch $y $centre]
set right [trunk_run clk_right $middle $right_branch $y $centre]
foreach tile {0 1 2 3} branch [list $left_branch $left_branch $right_branch $right_branch] \
  net [list $left $left $right $right] {
  set tap [trunk_run clk_tile_$tile $branch [lindex $pins $tile] $y $net]
  [[$block findInst u_tile_$tile] findITerm clk] connect $tap
}

# feeder and collector taps, over the east edge of the west region and the east region
lassign [layout_east_region] east_left
set feeder_tap [trunk_run clk_feeder $middle [expr {$west_right - 50.0}] $y $centre]
set collector_tap [trunk_run clk_collector $middle [expr {($east_left + $core_right) / 2}] $y $centre]
foreach iterm $feeder_loads {
  $iterm connect $feeder_tap
}
foreach iterm $collector_loads {
  $iterm connect $collector_tap
}

# memories: a driver for each bank in its pin channel, halfway up the
# column, fed from a driver in the strip level with it, which hangs from one
# in the corridor. That one is left on the root until the tree is built and
# the trunk node that gives the memories their early clock is chosen.
set srams [layout_srams]
lassign [layout_sram_stack] stack_bottom stack_top
set stack_middle [expr {($stack_bottom + $stack_top) / 2}]
lassign [layout_sram_strip] strip_left
set net [trunk_buffer clk_memories [expr {$strip_left + 2.0}] $y $root]
set strip_rows [trunk_rows [expr {$stack_middle - 20.0}] [expr {$stack_middle + 20.0}] $strip_left [expr {$strip_left + 4.0}]]
set net [trunk_buffer clk_memories_stack [expr {$strip_left + 2.0}] [lindex $strip_rows 0] $net]
for {set bank 0} {$bank < 4} {incr bank} {
  lassign [layout_sram_channel [expr {$bank / 2}]] left bottom right top
  set x [expr {$bank % 2 == 0 ? $left + 6.0 : $right - 6.0}]
  set channel_rows [trunk_rows $bottom $top [expr {$x - 1.0}] [expr {$x + 1.0}]]
  set driver [trunk_buffer clk_bank_$bank $x [lindex $channel_rows [expr {[llength $channel_rows] / 2}]] $net]
  foreach sram [lrange $srams [expr {4 * $bank}] [expr {4 * $bank + 3}]] {
    [$sram findITerm A_CLK] connect $driver
  }
}
if {[llength $sram_loads] != 16} {
  utl::warn FLW 930 "[llength $sram_loads] memory clock pins on the clock port, 16 expected"
}

# the trunk stays as built, and the tree builder works below the taps
set taps [list $feeder_tap $collector_tap]
set_dont_touch [get_cells $trunk::cells]
set_dont_touch [get_nets [$clock_net getName]]
foreach name $trunk::cells {
  set net [$block findNet ${name}_clk]
  if {[lsearch -exact $taps $net] < 0} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# gated branches below the taps get trees of their own
set clock_nets [lmap net $taps {$net getName}]
foreach iterm [concat $feeder_loads $collector_loads] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] findMTerm SCD] == "NULL"} {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
        lappend clock_nets [[$output getNet] getName]
      }
    }
  }
}
lappend clock_nets [[[$block findBTerm ring_clk] getNet] getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -clk_nets $clock_nets]
