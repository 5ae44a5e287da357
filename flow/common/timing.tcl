foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(REPORT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
if {[file exists $::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

report_tns
report_wns
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 8 -endpoint_path_count 1 -format end

# the test controls are constants in the functional mode and shift at 40 ns,
# so the flow's own timing of them at the compute period is read apart.
set_false_path -setup -from [get_ports {scan_en test_mode}]
puts "without scan_en and test_mode:"
report_tns
report_wns
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3
