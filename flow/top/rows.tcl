source $::env(LEVEL_DIR)/layout.tcl

# the macro placer leaves soft blockages in every gap beside the fixed
# macros, the memory channels and the east region among them. The floorplan
# sets its own instead.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# the side halo clears the rows out of the channels between tiles and
# between the memory columns, and the short one keeps them close to the pin edges.
cut_rows -halo_width_x $::env(TILE_CHANNEL) -halo_width_y 4.0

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

# each memory's input registers stand in the channel of its bank, beside the
# pins that they drive
for {set bank 0} {$bank < 4} {incr bank} {
  region_create bank_$bank INCLUSIVE [layout_sram_channel $bank] [region_cells "u_bank_$bank.*.u_sram.macro_*"]
}

# the read registers, the dispatcher and the ingress stand in the strip east
# of the memories, so that the read multiplexers and the write words cross
# between banks there. Left to the placer, they sit in the channels and their
# wires crowd the narrow gaps beside the memory columns. The read registers
# of a bank stay level with its pair of rows, or the placer gathers all of
# them near the window bus pins and the strip overflows.
lassign [layout_sram_strip] strip_left strip_bottom strip_right strip_top
set sram_height [layout_um [[layout_master RM_IHPSG13_1P_256x32_c2_bm_bist] getHeight]]
for {set bank 0} {$bank < 4} {incr bank} {
  lassign [layout_sram_channel $bank] left bottom right top
  region_create read_$bank INCLUSIVE \
    [list $strip_left [expr {$bottom - $sram_height}] $strip_right [expr {$top + $sram_height}]] \
    [region_cells "u_bank_$bank.*.u_sram.rdata*"]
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
