source [file join [file dirname [info script]] flat_design.tcl]

# slack of the whole hierarchy
set figures {}
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  if {abs($worst) > 1e20} {
    puts "flat: no $check path is timed at $corner"
    exit 2
  }
  dict set figures $check [list $worst [total_negative_slack -$side]]
}
lassign [dict get $figures setup] setup_wns setup_tns
lassign [dict get $figures hold] hold_wns hold_tns
puts [format "flat timing at %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f (ns)" \
  $corner $setup_wns $setup_tns $hold_wns $hold_tns]

# worst paths that cross a tile's edge, clock pins aside
set boundary {}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    if {[get_name $pin] ni {clk ring_clk}} {
      lappend boundary $pin
    }
  }
}
set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]
report_checks -through $boundary -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -through $boundary -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
foreach side {max min} {
  with_output_to_variable paths {report_checks -through $boundary -path_delay $side -group_path_count 3 -format end -digits 3}
  puts [string trim $paths]
}
puts "flat: paths in $report"

puts [format "flat_setup_%s_ns %.3f" $corner $setup_wns]
puts [format "flat_hold_%s_ns %.3f" $corner $hold_wns]
exit [expr {min($setup_wns, $hold_wns) < 0 ? 1 : 0}]
