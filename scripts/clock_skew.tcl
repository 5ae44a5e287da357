source [file join [file dirname [info script]] flat_design.tcl]

set skew_limit 0.6
set hop_limit 0.15

proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# clock arrival at every compute flop, tiles included, memories aside
set arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [list [clock_arrival $pin] [get_full_name $pin]]
  }
}
if {[llength $arrivals] == 0} {
  puts "clock skew: no flop on clk at $corner"
  exit 2
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "clock skew at %s: %d flops, earliest %.3f ns at %s, latest %.3f ns at %s" \
  $corner [llength $arrivals] $earliest $earliest_pin $latest $latest_pin]

# Each bus hop runs from the register behind a tile's east pin to the
# register behind the next tile's west pin of the same name.
set hops {}
set constant 0
for {set tile 0} {$tile < 3} {incr tile} {
  set next [expr {$tile + 1}]
  foreach east [get_pins "u_tile_$tile/wb_out_* u_tile_$tile/rb_out_*"] {
    regsub {_out_} [get_name $east] {_in_} west_name
    set launches [get_fanin -to $east -flat -startpoints_only]
    set captures [get_fanout -from [get_pins u_tile_$next/$west_name] -flat -endpoints_only -only_cells]
    # a select bit shifted out at the east end is tied, and has no hop
    if {[llength $launches] == 0 || [llength $captures] == 0} {
      incr constant
      continue
    }
    foreach launch $launches {
      foreach capture $captures {
        set capture_clock [get_pins -of_objects $capture -filter "is_register_clock == 1"]
        # end points without a register clock pin have no arrival to compare
        if {[llength $capture_clock] == 0} {
          continue
        }
        set difference [expr {[clock_arrival $capture_clock] - [clock_arrival $launch]}]
        lappend hops [list [expr {abs($difference)}] $difference u_tile_$tile/[get_name $east]]
      }
    }
  }
}
if {[llength $hops] == 0} {
  puts "hop skew: no bus register found at $corner"
  exit 2
}
lassign [lindex [lsort -real -index 0 $hops] end] hop_skew difference hop_pin
puts [format "hop skew at %s: %d register pairs, %d constant bits, largest %.3f ns (capture minus launch) at %s" \
  $corner [llength $hops] $constant $difference $hop_pin]

set failed 0
if {$skew > $skew_limit} {
  puts [format "FAIL clock skew %.3f ns over all compute flops at %s, limit %.2f" $skew $corner $skew_limit]
  set failed 1
}
if {$hop_skew > $hop_limit} {
  puts [format "FAIL hop skew %.3f ns between neighbouring tiles at %s, limit %.2f" $hop_skew $corner $hop_limit]
  set failed 1
}
puts [format "clock_skew_%s_ns %.3f" $corner $skew]
puts [format "hop_skew_%s_ns %.3f" $corner $hop_skew]
exit $failed
