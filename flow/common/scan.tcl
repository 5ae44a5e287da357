source $::env(COMMON_DIR)/port_buffers.tcl

proc scan_block {} {
  return [ord::get_db_block]
}

proc scan_dbu {} {
  return [[scan_block] getDbUnitsPerMicron]
}

proc scan_is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] != "NULL"}]
}

proc scan_port_net {name} {
  set block [scan_block]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 901 "port $name not found"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# flop swap

proc scan_replace_flops {} {
  set db [ord::get_db]
  set block [scan_block]
  set enable [scan_port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} $master_name -> q_only drive]} {
      continue
    }
    set scan_master [$db findMaster sg13g2_sdfrbp${q_only}_$drive]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable
    incr count
  }

  # the stores' latches stay out of the chains
  set plain 0
  set latches 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] != "CORE" || ![$master isSequential] || [scan_is_flop $inst]
        || [$master findMTerm GCLK] != "NULL"} {
      continue
    }
    if {[string match sg13g2_dlhrq_* [$master getName]]} {
      incr latches
    } else {
      incr plain
      puts "scan: no scan twin for [$inst getName] ([$master getName])"
    }
  }
  puts "scan: $count flops replaced, $latches latches kept, $plain other sequential cells left without scan"
}

# clock domains

# walks from each clock source through buffers, inverters and clock gates
# down to the flops' clock pins. Blocks and macros end the walk.
proc scan_flops_by_clock {} {
  set block [scan_block]
  set domains [dict create]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set flops {}
    set queue {}
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_name $source]]
      if {$bterm != "NULL" && [$bterm getNet] != "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
    set seen [dict create]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[scan_is_flop $inst]} {
          if {[[$iterm getMTerm] getName] == "CLK"} {
            lappend flops $inst
          }
        } elseif {[$master getType] == "CORE" && (![$master isSequential] || [$master findMTerm GCLK] != "NULL")} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      }
    }
    dict set domains $clock_name [lsort -unique $flops]
  }
  return $domains
}

# chain order

proc scan_center {inst} {
  set box [$inst getBBox]
  set dbu [scan_dbu]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# splits flops into bands of equal count from south to north.
proc scan_bands {flops count} {
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[scan_center $inst]]
  }
  set placed [lsort -real -index 2 $placed]
  set bands {}
  set total [llength $placed]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    lappend bands [lrange $placed $first $last]
  }
  return $bands
}

# orders a band west to east in columns, up one column and down the next.
# the column width balances the vertical runs against the hops inside a column.
proc scan_order_band {band} {
  if {[llength $band] == 0} {
    return {}
  }
  set xs [lsort -real [lmap item $band {lindex $item 1}]]
  set ys [lsort -real [lmap item $band {lindex $item 2}]]
  set width [expr {max([lindex $xs end] - [lindex $xs 0], 1.0)}]
  set height [expr {max([lindex $ys end] - [lindex $ys 0], 1.0)}]
  set column [expr {max(sqrt(2.0 * $width * $height / [llength $band]), 5.0)}]
  set west [lindex $xs 0]
  set columns [dict create]
  foreach item $band {
    dict lappend columns [expr {int(([lindex $item 1] - $west) / $column)}] $item
  }
  set order {}
  set upward 1
  foreach index [lsort -integer [dict keys $columns]] {
    set members [lsort -real -index 2 [dict get $columns $index]]
    if {!$upward} {
      set members [lreverse $members]
    }
    foreach item $members {
      lappend order [lindex $item 0]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

# puts the second stage of every synchronizer right behind its first stage,
# so that no chain ends on a first stage and its output stays inside the pair.
proc scan_keep_synchronizers {chains} {
  set second_of [dict create]
  foreach chain $chains {
    foreach inst $chain {
      if {![string match *meta* [$inst getName]]} {
        continue
      }
      set q [[$inst findITerm Q] getNet]
      if {$q == "NULL"} {
        continue
      }
      foreach iterm [$q getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] == "D" && [scan_is_flop $load]} {
          dict set second_of [$inst getName] $load
        }
      }
    }
  }
  set moved [dict create]
  dict for {first second} $second_of {
    dict set moved [$second getName] 1
  }
  set result {}
  foreach chain $chains {
    set order {}
    foreach inst $chain {
      set name [$inst getName]
      if {[dict exists $moved $name]} {
        continue
      }
      lappend order $inst
      if {[dict exists $second_of $name]} {
        lappend order [dict get $second_of $name]
      }
    }
    lappend result $order
  }
  return $result
}

# connections

proc scan_is_tie {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] == "SIGNAL" && [$mterm getIoType] != "OUTPUT"} {
      return 0
    }
  }
  return 1
}

proc scan_release {net} {
  if {[$net getBTerms] != {}} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[scan_is_tie $inst]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[$net getITerms] == {}} {
    odb::dbNet_destroy $net
  }
}

# connects a load (an instance pin or an output port) to a net, dropping the
# tie cell that held it before.
proc scan_attach {load net} {
  set old [$load getNet]
  if {$old != "NULL"} {
    if {[$old getName] == [$net getName]} {
      return
    }
    $load disconnect
    scan_release $old
  }
  $load connect $net
}

proc scan_output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [scan_block] "scan_[$inst getName]"]
    $q connect $net
  }
  return $net
}

proc scan_pin_net {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [scan_block] "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# stitches flops in order from a source net, and returns the last net.
proc scan_stitch {source flops} {
  set net $source
  foreach inst $flops {
    scan_attach [$inst findITerm SCD] $net
    set net [scan_output_net $inst]
  }
  return $net
}

# chain list

proc scan_list_open {} {
  set path $::env(RESULTS_DIR)/scan_chains.txt
  set channel [open $path w]
  puts $channel "# chain position element"
  return $channel
}

proc scan_list_add {channel chain names} {
  set position 0
  foreach name $names {
    puts $channel "$chain $position [string map {\\ {}} $name]"
    incr position
  }
}

# flops that no clock reaches join the chains of the first clock, with a warning.
proc scan_unclocked {domains} {
  set clocked [dict create]
  dict for {clock flops} $domains {
    foreach inst $flops {
      dict set clocked [$inst getName] 1
    }
  }
  set unclocked {}
  foreach inst [[scan_block] getInsts] {
    if {[scan_is_flop $inst] && ![dict exists $clocked [$inst getName]]} {
      lappend unclocked $inst
    }
  }
  if {[llength $unclocked] > 0} {
    utl::warn FLW 902 "[llength $unclocked] scan flops have no clock, such as [[lindex $unclocked 0] getName]"
  }
  return $unclocked
}

# the flow buffers the ports before the chains exist, so the scan ports get
# their buffers here
proc scan_buffer_ports {} {
  set count 0
  foreach bterm [[scan_block] getBTerms] {
    if {[regexp {^scan_(in|out|ring_in|ring_out)(\[|$)} [$bterm getName]] && [$bterm getNet] != "NULL"} {
      port_buffer $bterm
      incr count
    }
  }
  puts "scan: $count scan ports buffered"
}
