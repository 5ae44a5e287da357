proc region_create {name type box insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  lassign $box left bottom right top
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  foreach inst $insts {
    $region addInst $inst
  }
  puts "region $name: [llength $insts] cells in $box"
}

# the flops that drive output ports, through buffers at most.
proc region_output_registers {pattern} {
  set registers {}
  foreach port [get_ports -quiet $pattern] {
    set net [[[ord::get_db_block] findBTerm [get_name $port]] getNet]
    while {$net != "NULL"} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver == "NULL"} {
        break
      }
      set master [$driver getMaster]
      if {[$master isSequential]} {
        lappend registers $driver
        break
      }
      set inputs [lmap iterm [$driver getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
      }]
      if {[llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return [lsort -unique $registers]
}

proc region_cells {pattern} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] == "CORE" && [string match $pattern [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# regions steer the global placement alone. Buffers that repairs add later
# belong to none, and legalization would push them out of every region.
proc region_release {} {
  foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
  }
}
