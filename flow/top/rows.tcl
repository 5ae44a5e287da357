source $::env(LEVEL_DIR)/layout.tcl

# the macro placer leaves soft blockages in every gap beside the fixed
# macros, the memory channels and the east region among them. The floorplan
# sets its own instead.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# The memory's NWell reaches 0.225 um past its pin edge, and a cell's NWell
# 0.24 um past the end of its row. Rule NW.b1 asks 1.8 um of PWell between
# NWells of different nets, so rows keep 2.5 um from a macro's west and east
# edges, the sides that the turned memories' pin edges face. The south and
# north edges keep 2 um.
cut_rows -halo_width_x 2.5 -halo_width_y 2.0

# the channels west of and between the tiles carry only straight wires, so
# their rows are cut out below the corridor.
proc clear_rows {left right top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set left [expr {round($left * $dbu)}]
  set right [expr {round($right * $dbu)}]
  set top [expr {round($top * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMin] >= $top} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    set sites_west [expr {($left - [$box xMin]) / $width}]
    set east [expr {int(ceil(($right - $x) / double($width))) * $width + $x}]
    set sites_east [expr {([$box xMax] - $east) / $width}]
    odb::dbRow_destroy $row
    if {$sites_west > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $sites_west $width
    }
    if {$sites_east > 0} {
      odb::dbRow_create $block ${name}_east $site $east $y $orient HORIZONTAL $sites_east $width
    }
  }
}
lassign [layout_tile_size] tile_width tile_height
for {set tile 0} {$tile < 4} {incr tile} {
  lassign [layout_tile_origin $tile] x y
  clear_rows [expr {$x - $::env(TILE_CHANNEL)}] [expr {$x + $tile_width + ($tile == 3 ? 0 : $::env(TILE_CHANNEL))}] \
    [expr {$y + $tile_height + 2.0}]
}

# the corridor over the tiles carries the clock trunk and the reset and test
# buffers only, so the placer keeps the logic out of it.
lassign [layout_corridor] left bottom right top
lassign [layout_tile_origin 0] tile_left
lassign [layout_tile_origin 3] tile_right
lassign [layout_tile_size] width
create_blockage -region [list $tile_left $bottom [expr {$tile_right + $width}] $top] -soft

# the collector stands in the east region and the feeder in the west one, so
# that neither is pulled across the tiles. Synthesis names only the registers
# by their module, so the collector also takes the logic whose every load is
# a collector register or an east pin.
source $::env(COMMON_DIR)/regions.tcl
proc collector_cells {} {
  set block [ord::get_db_block]
  set members [dict create]
  foreach pattern $::env(COLLECTOR_CELLS) {
    foreach inst [region_cells $pattern] {
      dict set members [$inst getName] $inst
    }
  }
  set queue {}
  dict for {name inst} $members {
    lappend queue $inst
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] == "OUTPUT" && [$bterm getNet] != "NULL" && [regexp {^(res_|ring_out|scan_out|scan_ring_out)} [$bterm getName]]} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend queue [$iterm getInst]
        }
      }
    }
  }
  set cone [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set source [$driver getInst]
        if {![$driver isOutputSignal] || [[$source getMaster] getType] != "CORE"
            || [[$source getMaster] isSequential] || [dict exists $cone [$source getName]]} {
          continue
        }
        dict set cone [$source getName] $source
        lappend queue $source
      }
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $cone {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set load_name [[$load getInst] getName]
          if {[$load isInputSignal] && ![dict exists $members $load_name] && ![dict exists $cone $load_name]} {
            dict unset cone $name
            set changed 1
            break
          }
        }
        if {![dict exists $cone $name]} {
          break
        }
      }
    }
  }
  return [concat [dict values $members] [dict values $cone]]
}

region_create collector INCLUSIVE [layout_east_region] [collector_cells]

# each memory's input registers and tie cells stand in the pin channel of
# its pair of banks, beside the pins that they drive
for {set pair 0} {$pair < 2} {incr pair} {
  set cells {}
  foreach bank [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    lappend cells {*}[region_cells "u_bank_$bank.*.u_sram.macro_*"] {*}[region_cells "u_bank_$bank.*.u_sram.u_macro_*"]
  }
  region_create channel_$pair INCLUSIVE [layout_sram_channel $pair] $cells
}

# the read registers of a slice stand in the strip level with the slice,
# since its macros in every bank lie at that height and the read multiplexer
# joins them there.
lassign [layout_sram_strip] strip_left strip_bottom strip_right strip_top
lassign [layout_sram_size] sram_length
for {set slice 0} {$slice < 4} {incr slice} {
  lassign [layout_sram_place 0 $slice] x y
  region_create read_$slice INCLUSIVE [list $strip_left $y $strip_right [expr {$y + $sram_length}]] \
    [region_cells "u_bank_*.g_sram*$slice*.u_sram.rdata*"]
}
region_create dispatch INCLUSIVE [layout_sram_strip] [concat [region_cells "u_dispatch.*"] [region_cells "u_ingress.*"]]

# the rest of the feeder
set feeder {}
foreach inst [region_cells *] {
  if {[$inst getRegion] == "NULL"} {
    lappend feeder $inst
  }
}
region_create feeder INCLUSIVE [layout_west_region] $feeder
