# The change holds some nets at 0 inside the fan-in cone of some registers.
# A pin in that cone that reads such a net, on a cell whose every load lies in
# the cone, takes the nearest spare cluster's tie-low net instead, so the
# cone computes the old function with those nets at 0 and nothing outside it
# changes.
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set registers {}
foreach inst [$block getInsts] {
  if {[string match $::env(ECO_REGISTERS) [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend registers $inst
  }
}
if {[llength $registers] == 0} {
  utl::error FLW 970 "no register matches $::env(ECO_REGISTERS)"
}

# combinational fan-in of the registers' data pins
proc combinational {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] == "CORE" && ![$master isSequential]
    && ![string match sg13g2_tie* [$master getName]] && ![string match sg13g2_fill* [$master getName]]}]
}
array set cone {}
set frontier {}
foreach register $registers {
  lappend frontier [$register findITerm D]
}
while {[llength $frontier] > 0} {
  set iterm [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    continue
  }
  foreach driver [$net getITerms] {
    set inst [$driver getInst]
    if {[$driver isOutputSignal] && [combinational $inst] && ![info exists cone([$inst getName])]} {
      set cone([$inst getName]) $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend frontier $input
        }
      }
    }
  }
}
puts "eco: [llength $registers] registers, [array size cone] cells in their fan-in cone"

# a cell belongs to the cone alone when each load of its output is a cone
# cell or a register's data pin
proc cone_only {inst} {
  global cone registers
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] == "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {$load == $output} {
        continue
      }
      set load_inst [$load getInst]
      set data_pin [expr {[lsearch -exact $registers $load_inst] >= 0 && [[$load getMTerm] getName] == "D"}]
      if {![info exists cone([$load_inst getName])] && !$data_pin} {
        return 0
      }
    }
  }
  return 1
}

# nearest tie-low of the spare clusters
proc nearest_tie_low {inst} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance 0
  foreach tie [$block getInsts] {
    if {[string match spare_*_tie_low [$tie getName]]} {
      lassign [$tie getLocation] tie_x tie_y
      set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
      if {$best == "NULL" || $distance < $best_distance} {
        set best $tie
        set best_distance $distance
      }
    }
  }
  if {$best == "NULL"} {
    utl::error FLW 971 "no spare tie-low cell"
  }
  return [list $best $best_distance]
}

set plan [open $::env(ECO_PLAN) w]
set count 0
foreach name $::env(ECO_ZERO_NETS) {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    utl::error FLW 972 "no net $name"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![info exists cone([$inst getName])]} {
      continue
    }
    if {![cone_only $inst]} {
      utl::error FLW 973 "[$inst getName] reads $name in the cone and also drives logic outside it"
    }
    lassign [nearest_tie_low $inst] tie distance
    set tie_net [[$tie findITerm L_LO] getNet]
    puts $plan [format "retie %s %s %s %s %s %.1f" [$inst getName] [[$iterm getMTerm] getName] $name \
      [$tie_net getName] [$tie getName] [expr {$distance / $dbu}]]
    puts [format "eco: %s/%s (%s) from %s to %s, %.1f um away" [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] $name [$tie_net getName] [expr {$distance / $dbu}]]
    incr count
  }
}

# every pin of the nets whose wires are trimmed, as boxes in database units
foreach name $::env(ECO_ZERO_NETS) {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [$iterm getBBox]
    puts $plan [format "pin %s %s %s %d %d %d %d" $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
close $plan
if {$count == 0} {
  utl::error FLW 974 "no pin of the cone reads $::env(ECO_ZERO_NETS)"
}
