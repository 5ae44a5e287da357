source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)

# constraints as after the clock tree, with the flow's bound on scan_en
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(COMMON_DIR)/scan_enable.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# slack, slew and load of the design as it stands, one line a call
proc eco_figures {label} {
  set setup [worst_slack -corner slow -max]
  set setup_total [total_negative_slack -corner slow -max]
  set hold [worst_slack -corner fast -min]
  set hold_total [total_negative_slack -corner fast -min]
  puts [format "eco %s: setup %.3f ns (total %.3f) slow, hold %.3f ns (total %.3f) fast, %d slew, %d capacitance and %d fanout violations" \
    $label $setup $setup_total $hold $hold_total [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# parasitics of each corner, extracted as for the hand-off views
source $::env(COMMON_DIR)/parasitics.tcl
proc eco_parasitics {stem} {
  set prefix $::env(RESULTS_DIR)/$stem
  write_corner_spefs $::env(ECO_RCX_RULES) $::env(ECO_CAP_SCALE) $::env(RESULTS_DIR) $prefix
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
}

eco_parasitics 6_0_eco_before
eco_figures before
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# cells and connections before the repairs, to find what they change
set block [ord::get_db_block]
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# repairs on the routed layout, with the filler cells out of the way
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design -verbose
repair_timing_helper

# new and resized cells are legalized around the others, which stay put
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] == [[$inst getMaster] getName]
      && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed, moved or were resized lose their wires, and the
# router connects them again
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set changed [expr {![dict exists $connections [$net getName]]
    || [dict get $connections [$net getName]] != [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set before [expr {[dict exists $cells [$inst getName]] ? [dict get $cells [$inst getName]] : {}}]
    if {$before == {} || [lindex $before 0] != [[$inst getMaster] getName]
        || [lindex $before 1] != [$inst getLocation]} {
      set changed 1
    }
  }
  if {$changed} {
    lappend touched $net
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: [llength $touched] nets rerouted"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# rerouted long nets can break the antenna rules again, and each repair
# needs another route
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route {*}$route_arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 950 "the ECO left unrouted nets"
}

# the flow's final report and GDS continue from this database
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

eco_parasitics 6_0_eco_after
eco_figures after
