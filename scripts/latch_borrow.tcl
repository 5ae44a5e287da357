foreach lib $::env(LATCH_LIBS) {
  read_liberty $lib
}
if {[file extension $::env(LATCH_DB)] eq ".def"} {
  foreach lef $::env(LATCH_LEFS) {
    read_lef $lef
  }
  read_def $::env(LATCH_DB)
} else {
  read_db $::env(LATCH_DB)
}
read_spef $::env(LATCH_SPEF)

# the port budgets in the SDC count from the built tree
set ::clock_tree_built 1
foreach sdc $::env(LATCH_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# latch words by instance name, a group for each set_max_time_borrow of the SDC
set groups {
  window_bus        {u_pixel_path.g_pixel_word*.u_latch.* u_pass.g_header*.u_latch.*}
  edge_tables       {u_pixel_path.g_table_kind*.u_latch.*}
  solver_stage_a    {u_solver.u_stage_a.g_l_word*.u_latch.* u_solver.u_stage_a.g_r_word*.u_latch.*
                     u_solver.u_stage_a.g_threshold_word*.u_latch.*}
  solver_files      {u_solver.u_stage_b.g_z_word*.u_latch.* u_solver.u_stage_b.g_var_word*.u_latch.*
                     u_solver.u_stage_b.g_v_word*.u_latch.*}
  solver_parameters {u_solver.u_stage_b.g_slot*.u_latch.*}
  settings_shadow   {u_settings.g_shadow_word*.u_latch.*}
  settings_hold     {u_settings.g_hold_word*.u_latch.*}
  settings_applied  {u_settings.g_applied_word*.u_latch.*}
}
if {[info exists ::env(LATCH_GROUPS)]} {
  set groups $::env(LATCH_GROUPS)
}

set latches [all_registers -level_sensitive]
puts "latches: [llength $latches]"
if {[llength $latches] == 0} {
  puts "FAIL no latch in $::env(LATCH_DB)"
  exit 1
}

set failed 0
foreach {group patterns} $groups {
  set cells($group) {}
  foreach pattern $patterns {
    set matched 0
    foreach latch $latches {
      set name [get_full_name $latch]
      if {[string match $pattern $name]} {
        lappend cells($group) $latch
        set grouped($name) 1
        incr matched
      }
    }
    if {$matched == 0} {
      puts "FAIL group $group: $pattern matches no latch"
      set failed 1
    }
  }
}
set outside [expr {[llength $latches] - [array size grouped]}]
if {$outside > 0} {
  puts "FAIL $outside latches belong to no group, so no bound covers them"
  set failed 1
}
if {$failed} {
  exit 1
}

# Borrowing shows only in the report text. Each endpoint is taken at both
# edges, since its worst path at zero slack may be either.
proc borrows {pins} {
  set found {}
  foreach edge {-rise_to -fall_to} {
    sta::redirect_string_begin
    report_checks $edge $pins -path_delay max -group_path_count [llength $pins] \
      -endpoint_path_count 1 -format full -digits 3
    set text [sta::redirect_string_end]
    foreach block [split [regsub -all {Startpoint: } $text "\x01"] "\x01"] {
      if {[regexp {^(\S+)} $block -> start]
          && [regexp {Endpoint: (\S+)} $block -> end]
          && [regexp {max time borrow\s+(-?[0-9.]+)} $block -> limit]
          && [regexp {actual time borrow\s+(-?[0-9.]+)} $block -> borrow]} {
        lappend found [list $borrow $limit $start $end]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $found]
}

# The worst path found, and with past_latches the worst that ends elsewhere
# than at a latch, whose own group reports that end.
proc worst {past_latches args} {
  set count [expr {$past_latches ? [llength $::latches] + 1 : 1}]
  set ends [find_timing_paths {*}$args -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    if {$past_latches && [info exists ::grouped([instance_name $endpoint])]} {
      continue
    }
    return [list [get_property $end slack] [get_property $end startpoint] $endpoint]
  }
  return {}
}

proc instance_name {pin} {
  return [regsub {/[^/]+$} [get_full_name $pin] {}]
}

proc path_text {side} {
  if {[llength $side] == 0} {
    return none
  }
  return "[get_full_name [lindex $side 1]] -> [get_full_name [lindex $side 2]]"
}

# Room is the borrow that the latch at the start of the worst reading path
# could reach before that path failed.
puts [format "%-17s %7s %8s %8s %8s %8s %8s %8s" group latches borrow bound room slack into out]
set worst_out {}
foreach {group patterns} $groups {
  set data_pins {}
  foreach pin [get_pins -of_objects $cells($group)] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend data_pins $pin
    }
  }

  set borrow_list [borrows $data_pins]
  lassign {0 - none none} borrow limit borrow_start borrow_end
  if {[llength $borrow_list] > 0} {
    lassign [lindex $borrow_list 0] borrow limit borrow_start borrow_end
  }
  set into [worst 0 -to $data_pins]
  if {[llength $into] == 0} {
    puts "FAIL $group: no constrained path into its latches"
    exit 1
  }
  set slack [lindex $into 0]

  set out [worst 1 -from $cells($group)]
  set out_text -
  set room -
  if {[llength $out] > 0} {
    set out_text [format %.3f [lindex $out 0]]
    set reader_borrow 0
    foreach item $borrow_list {
      if {[lindex $item 3] eq [instance_name [lindex $out 1]]} {
        set reader_borrow [lindex $item 0]
        break
      }
    }
    set room [format %.3f [expr {$reader_borrow + [lindex $out 0]}]]
    if {[lindex $out 0] < $slack} {
      set slack [lindex $out 0]
    }
    if {[llength $worst_out] == 0 || [lindex $out 0] < [lindex $worst_out 0]} {
      set worst_out [concat $out $group]
    }
  }

  puts [format "%-17s %7d %8.3f %8s %8s %8.3f %8.3f %8s" $group [llength $cells($group)] $borrow $limit \
    $room $slack [lindex $into 0] $out_text]
  puts "  largest borrow: $borrow_start -> $borrow_end"
  puts "  worst into:     [path_text $into]"
  puts "  worst out:      [path_text $out]"
  if {$slack < 0} {
    puts [format "FAIL %s: slack %.3f ns" $group $slack]
    set failed 1
  }
}

set flops [worst 0 -from [all_registers -edge_triggered -clock_pins] -to [all_registers -edge_triggered -data_pins]]
puts [format "flop to flop: worst slack %.3f ns, %s" [lindex $flops 0] [path_text $flops]]

# the worst path out of any latch, then the write whose borrow it starts with
lassign $worst_out slack start end group
puts "\nworst path out of a latch ($group):"
set latch [get_cells -of_objects $start]
report_checks -from $latch -to $end -path_delay max -format full_clock_expanded -digits 3
foreach pin [get_pins -of_objects $latch] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    report_checks -to $pin -path_delay max -format full_clock_expanded -digits 3
  }
}

exit $failed
