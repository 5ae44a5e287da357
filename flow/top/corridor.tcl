source $::env(LEVEL_DIR)/layout.tcl
source $::env(LEVEL_DIR)/trunk.tcl

# every net that crosses the tile row runs along the corridor as a chain of
# buffers, with a tap over each tile pin that it feeds and its east loads at
# the end. The clocks have trees of their own and are left out. The chains are
# built ahead of placement, on nets freed of the synthesis buffers, and east
# loads are known by the collector's region.
remove_buffers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [layout_core] core_left core_bottom core_right core_top
lassign [layout_corridor] corridor_left corridor_bottom corridor_right corridor_top
lassign [layout_west_region] west_left west_bottom west_right
lassign [layout_east_region] east_left
set rows [trunk_rows $corridor_bottom $corridor_top [expr {$core_left + 10.0}] [expr {$core_right - 10.0}]]
# the middle row carries the clock trunk
set rows [lreplace $rows [expr {[llength $rows] / 2}] [expr {[llength $rows] / 2}]]

set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clocks [get_name [get_nets -of_objects $source]]
  }
}

set chains 0
set chain_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] != "SIGNAL" || [lsearch -exact $clocks [$net getName]] >= 0} {
    continue
  }
  set tile_loads {}
  set east_loads {}
  set west_driver [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set region [$inst getRegion]
    set east [expr {$region != "NULL" && [$region getName] == "collector"}]
    if {[[$inst getMaster] getName] == "mle_tile"} {
      set box [$iterm getBBox]
      if {[$box yMax] >= [expr {$corridor_bottom * $dbu - 1}]} {
        lappend tile_loads $iterm
      }
    } elseif {[$iterm isOutputSignal]} {
      # tie cells are copied where they are needed, not carried
      set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      set west_driver [expr {!$east && [llength $inputs] > 0}]
    } elseif {$east} {
      lappend east_loads $iterm
    }
  }
  if {!$west_driver || ([llength $tile_loads] == 0 && [llength $east_loads] == 0)} {
    continue
  }
  if {$chains >= [llength $rows]} {
    utl::error FLW 940 "the corridor has no row left for [$net getName]"
  }
  set y [lindex $rows $chains]
  incr chains

  # stops: the east edge of the west region, each tile pin, the east region
  set stops [list [list [expr {$west_right - 20.0}] {}]]
  foreach iterm [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $tile_loads] {
    lappend stops [list [layout_um [[$iterm getBBox] xMin]] $iterm]
  }
  if {[llength $east_loads] > 0} {
    lappend stops [list [expr {($east_left + $core_right) / 2}] {}]
  }
  foreach iterm [concat $tile_loads $east_loads] {
    $iterm disconnect
  }
  set name [string map {[ _ ] _ . _ / _ \\ {}} [$net getName]]
  set driven $net
  set x [lindex $stops 0 0]
  set count 0
  foreach stop $stops {
    lassign $stop target load
    set steps [expr {max(1, int(ceil(abs($target - $x) / $::env(CLOCK_SEGMENT))))}]
    if {$count == 0} {
      set steps 1
    }
    for {set step 1} {$step <= $steps} {incr step} {
      incr count
      set driven [trunk_buffer corridor_${name}_$count [expr {$x + ($target - $x) * $step / double($steps)}] $y \
        $driven SIGNAL]
      [$block findInst corridor_${name}_$count] setPlacementStatus FIRM
      lappend chain_nets [$driven getName]
    }
    set x $target
    if {$load != {}} {
      $load connect $driven
    }
  }
  # the last stage feeds the east loads, and repairs buffer that net as usual
  foreach iterm $east_loads {
    $iterm connect $driven
  }
  if {[llength $east_loads] > 0} {
    set chain_nets [lrange $chain_nets 0 end-1]
  }
  puts "corridor: [$net getName] to [llength $tile_loads] tile pins and [llength $east_loads] east loads"
}
if {$chains > 0} {
  set_dont_touch [get_cells corridor_*]
  set_dont_touch [get_nets $chain_nets]
}
