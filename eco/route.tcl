source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(COMMON_DIR)/scan_enable.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# slack before, with the base's parasitics of each corner
source $::env(COMMON_DIR)/parasitics.tcl
proc change_figures {label} {
  set prefix $::env(RESULTS_DIR)/6_0_change_$label
  write_corner_spefs $::env(ECO_RCX_RULES) $::env(ECO_CAP_SCALE) $::env(RESULTS_DIR) $prefix
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
  puts [format "change %s: setup %.3f ns slow, %.3f ns fast, hold %.3f ns fast, %.3f ns slow" $label \
    [worst_slack -corner slow -max] [worst_slack -corner fast -max] \
    [worst_slack -corner fast -min] [worst_slack -corner slow -min]]
}
change_figures before

set block [ord::get_db_block]
set instances [llength [$block getInsts]]
global_route -start_incremental

# the plan's pins take the spare tie-low nets
set tie_nets {}
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
  if {[lindex $line 0] != "retie"} {
    continue
  }
  lassign $line kind inst_name pin from to
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {[$iterm getNet] != [$block findNet $from]} {
    utl::error FLW 975 "$inst_name/$pin is not on $from"
  }
  # the spare tie nets are dont_touch against repairs, which a change lifts
  # for its own connection
  set tie_net [$block findNet $to]
  $tie_net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $tie_net
  $tie_net setDoNotTouch 1
  lappend tie_nets $to
  puts "change: $inst_name/$pin from $from to $to"
}
close $plan

# The nets that lost a pin keep every wire but the trimmed branches. A net
# whose wire runs on over the freed pin is routed again, and so are the
# tie-low nets, from their tie cells.
source $::env(ECO_TRIM)
foreach name [lsort -unique $tie_nets] {
  set net [$block findNet $name]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_change.rpt

# Every other net is marked special while these are routed, so that the
# router takes its wires as fixed shapes and the layer range below Metal4
# binds the new wires alone. A net routed again loses any wire it had above
# Metal3.
set routed [lsort -unique [concat $tie_nets $reroute]]
puts "change: routing [join $routed {, }] on Metal2 and Metal3"
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [lsearch -exact $routed [$net getName]] < 0} {
    $net setSpecial
    lappend held $net
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_change_drc.rpt -bottom_routing_layer Metal2 \
  -top_routing_layer Metal3 -no_timing -verbose 1
foreach net $held {
  $net clearSpecial
}
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/6_0_change_check.rpt
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 978 "$violations routing violations after the change"
}

if {[llength [$block getInsts]] != $instances} {
  utl::error FLW 976 "the change added or removed cells"
}
check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 977 "the change left unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_change_antennas.log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
change_figures after
