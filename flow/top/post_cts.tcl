source $::env(COMMON_DIR)/scan.tcl
source $::env(LEVEL_DIR)/layout.tcl
source $::env(LEVEL_DIR)/trunk.tcl

estimate_parasitics -placement
set_propagated_clock [all_clocks]

# with both corners loaded, the latest arrival is the slow corner's and the
# earliest the fast corner's
proc mean_arrival {pins {side max}} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_${side}_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

proc clock_pins {insts pin} {
  return [lmap inst $insts {string cat [$inst getName] / $pin}]
}

# tile registers count with the tile's own tree, from its views.
proc tile_arrival {{corner slow}} {
  set latency_file $::env(TILE_VIEWS_DIR)/mle_tile_$corner.latency
  if {[file exists $latency_file]} {
    set latency [string trim [read [open $latency_file]]]
  } elseif {$corner == "slow"} {
    set latency $::env(TILE_CLOCK_LATENCY)
  } else {
    utl::error FLW 931 "no tile clock latency at the $corner corner in $latency_file"
  }
  set side [expr {$corner == "slow" ? "max" : "min"}]
  return [expr {[mean_arrival {u_tile_0/clk u_tile_1/clk u_tile_2/clk u_tile_3/clk} $side] + $latency}]
}

# puts one buffer more ahead of each given tap.
proc delay_taps {taps} {
  set block [ord::get_db_block]
  foreach tap $taps {
    set inst [$block findInst $tap]
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
    unset_dont_touch [get_cells $tap]
    unset_dont_touch [get_nets [$net getName]]
    $input disconnect
    incr trunk::count
    set name ${tap}_delay_$trunk::count
    set added [trunk_buffer $name [layout_um $x] [layout_um $y] $net CLOCK $::env(CLOCK_TRIM_BUFFER)]
    $input connect $added
    set_dont_touch [get_cells [list $tap $name]]
    set_dont_touch [get_nets [list [$net getName] [$added getName]]]
  }
  estimate_parasitics -placement
}

proc last_stage {run} {
  set stages [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    expr {[regexp "^${run}_\[0-9\]+\$" [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  return [lindex $stages end]
}

lassign [layout_tile_origin 0] tile_west
lassign [layout_tile_origin 3] tile_east
set middle [expr {($tile_west + $tile_east) / 2}]
set feeder_flops {}
set collector_flops {}
foreach inst [dict get [scan_flops_by_clock] clk] {
  if {[lindex [scan_center $inst] 0] < $middle} {
    lappend feeder_flops $inst
  } else {
    lappend collector_flops $inst
  }
}
set feeder_pins [clock_pins $feeder_flops CLK]
set collector_pins [clock_pins $collector_flops CLK]
set sram_pins [clock_pins [layout_srams] A_CLK]
set tile_taps [lmap tile {0 1 2 3} {last_stage clk_tile_$tile}]

# the memories take the latest trunk or feeder branch node that clocks them
# early enough for their read path at the slow corner and for their long hold
# time at the fast one. The feeder's registers are then levelled with the
# tiles'. Each node is tried in place.
proc connect_memories {node} {
  set block [ord::get_db_block]
  set input [[$block findInst clk_memories] findITerm A]
  set old [[$input getNet] getName]
  unset_dont_touch [get_cells clk_memories]
  unset_dont_touch [get_nets [list $old ${node}_clk]]
  $input disconnect
  $input connect [$block findNet ${node}_clk]
  set_dont_touch [get_cells clk_memories]
  set_dont_touch [get_nets [list $old ${node}_clk]]
  estimate_parasitics -placement
}

set nodes [concat clk_root [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
  expr {[regexp {^clk_(trunk|feeder)_[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]}
}]]]
set best {}
foreach node $nodes {
  connect_memories $node
  set slow_lead [expr {[tile_arrival slow] - [mean_arrival $sram_pins max]}]
  set fast_lead [expr {[tile_arrival fast] - [mean_arrival $sram_pins min]}]
  puts [format "clock: memories from %s lead by %.3f ns slow and %.3f ns fast" $node $slow_lead $fast_lead]
  if {$slow_lead >= $::env(MEMORY_CLOCK_EARLY) && $fast_lead >= $::env(MEMORY_HOLD_EARLY)
      && ($best == {} || $slow_lead < $best_lead)} {
    set best $node
    set best_lead $slow_lead
  }
}
if {$best == {}} {
  utl::error FLW 932 "no clock node leads the memories by $::env(MEMORY_CLOCK_EARLY) ns slow and $::env(MEMORY_HOLD_EARLY) ns fast"
}
connect_memories $best

# feeder and collector registers are levelled with the tiles' registers, one
# buffer at a time, to within half a buffer's delay.
set tolerance 0.08
for {set round 0} {$round < 30} {incr round} {
  set tiles [tile_arrival]
  set feeder_gap [expr {$tiles - [mean_arrival $feeder_pins]}]
  set collector_gap [expr {$tiles - [mean_arrival $collector_pins]}]
  puts [format "clock: round %d, feeder %+.3f and collector %+.3f ns ahead of the tiles" $round $feeder_gap $collector_gap]
  if {min($feeder_gap, $collector_gap) < -$tolerance} {
    delay_taps $tile_taps
    continue
  }
  set taps {}
  if {$feeder_gap > $tolerance} {
    lappend taps [last_stage clk_feeder]
  }
  if {$collector_gap > $tolerance} {
    lappend taps [last_stage clk_collector]
  }
  if {$taps == {}} {
    break
  }
  delay_taps $taps
}

set tiles [tile_arrival]
set feeder [mean_arrival $feeder_pins]
set collector [mean_arrival $collector_pins]
set memories [mean_arrival $sram_pins]
set fast_lead [expr {[mean_arrival $feeder_pins min] - [mean_arrival $sram_pins min]}]
puts [format "clock: registers of the tiles %.3f, feeder %.3f, collector %.3f; memories %.3f, %.3f ns ahead of the feeder (%.3f fast)" \
  $tiles $feeder $collector $memories [expr {$feeder - $memories}] $fast_lead]

detailed_placement
source $::env(COMMON_DIR)/post_cts.tcl
