source $::env(COMMON_DIR)/scan.tcl
source $::env(LEVEL_DIR)/layout.tcl

set block [ord::get_db_block]
set domains [scan_flops_by_clock]
dict lappend domains clk {*}[scan_unclocked $domains]
set list [scan_list_open]

# the feeder's flops lie west of the tiles and the collector's east of them.
lassign [layout_tile_origin 0] tile_west
lassign [layout_tile_origin 3] tile_east
set middle [expr {($tile_west + $tile_east + [lindex [layout_tile_size] 0]) / 2}]
proc split_sides {flops middle} {
  set west {}
  set east {}
  foreach inst $flops {
    if {[lindex [scan_center $inst] 0] < $middle} {
      lappend west $inst
    } else {
      lappend east $inst
    }
  }
  return [list $west $east]
}

# each chain enters at its west pin, crosses the feeder, the four tiles'
# chains of the same index and the collector, and leaves at its east pin.
proc stitch_chain {list chain west east scan_in scan_out} {
  set block [ord::get_db_block]
  set net [scan_stitch [scan_port_net $scan_in] $west]
  set names [lmap inst $west {$inst getName}]
  for {set tile 0} {$tile < 4} {incr tile} {
    set inst [$block findInst u_tile_$tile]
    scan_attach [$inst findITerm $scan_in] $net
    set net [scan_pin_net [$inst findITerm $scan_out]]
    lappend names "u_tile_$tile/$scan_in" "u_tile_$tile/$scan_out"
  }
  set net [scan_stitch $net $east]
  scan_attach [$block findBTerm $scan_out] $net
  lappend names {*}[lmap inst $east {$inst getName}]
  scan_list_add $list $chain $names
}

# keeping a synchronizer's stages together can lengthen one chain and
# shorten another, so the tail flops of the longest west parts move to the
# shortest until the chains differ by one flop at most.
proc balance_chains {west east} {
  for {set round 0} {$round < 64} {incr round} {
    set lengths [lmap part_west $west part_east $east {expr {[llength $part_west] + [llength $part_east]}}]
    set longest [lsearch -exact $lengths [tcl::mathfunc::max {*}$lengths]]
    set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
    if {[lindex $lengths $longest] - [lindex $lengths $shortest] <= 1} {
      break
    }
    set chain [lindex $west $longest]
    set tail [expr {[llength $chain] - 1}]
    while {$tail > 0 && ([string match *meta* [[lindex $chain $tail] getName]]
                         || [string match *meta* [[lindex $chain [expr {$tail - 1}]] getName]])} {
      incr tail -1
    }
    if {$tail <= 0} {
      break
    }
    set moved [lindex $chain $tail]
    lset west $longest [lreplace $chain $tail $tail]
    lset west $shortest [concat [lindex $west $shortest] [list $moved]]
  }
  return $west
}

lassign [split_sides [dict get $domains clk] $middle] west east
set west_chains [scan_keep_synchronizers [lmap band [scan_bands $west 16] {scan_order_band $band}]]
set east_chains [scan_keep_synchronizers [lmap band [scan_bands $east 16] {scan_order_band $band}]]
set west_chains [balance_chains $west_chains $east_chains]
for {set chain 0} {$chain < 16} {incr chain} {
  stitch_chain $list $chain [lindex $west_chains $chain] [lindex $east_chains $chain] \
    "scan_in\[$chain\]" "scan_out\[$chain\]"
}

lassign [split_sides [dict get $domains ring_clk] $middle] west east
set west [lindex [scan_keep_synchronizers [list [scan_order_band [lindex [scan_bands $west 1] 0]]]] 0]
set east [lindex [scan_keep_synchronizers [list [scan_order_band [lindex [scan_bands $east 1] 0]]]] 0]
stitch_chain $list ring $west $east scan_ring_in scan_ring_out

close $list
scan_buffer_ports
