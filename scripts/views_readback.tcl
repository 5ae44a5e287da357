set step $::env(READBACK_STEP)

proc figure {key value} {
  puts "readback $key $value"
}

proc input_files {name} {
  set files $::env($name)
  if {![llength $files]} {
    error "$name names no file"
  }
  foreach path $files {
    if {![file readable $path]} {
      error "$name names $path, which cannot be read"
    }
  }
  return $files
}

# worst slack of some paths, or none
proc worst {side args} {
  set paths [find_timing_paths {*}$args -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    return none
  }
  return [format %.4f [get_property [lindex $paths 0] slack]]
}

# abstract and netlist into a fresh database
if {$step eq "physical"} {
  foreach lef [input_files READBACK_LEFS] {
    read_lef $lef
  }
  set abstract [input_files READBACK_LEF]
  read_lef $abstract
  set name $::env(READBACK_NAME)
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || ![$master isBlock]} {
    error "$abstract holds no block named $name"
  }
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  figure size "[expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]"

  set pins {}
  foreach term [$master getMTerms] {
    set layers {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {![llength $layers]} {
      error "pin [$term getName] of $abstract has no shape"
    }
    dict set pins [$term getName] [list [$term getSigType] [$term getIoType] [lsort -unique $layers]]
  }
  set signals [dict filter $pins script {pin info} {expr {[lindex $info 0] ni {POWER GROUND}}}]
  figure lef_signal_pins [dict size $signals]
  foreach use {POWER GROUND} {
    dict for {pin info} $pins {
      if {[lindex $info 0] eq $use} {
        figure lef_[string tolower $use] "$pin [lindex $info 2]"
      }
    }
  }
  set blocked {}
  foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
  }
  figure lef_obstructions [lsort -unique $blocked]

  set netlist [input_files READBACK_NETLISTS]
  read_verilog $netlist
  link_design $name
  set block [ord::get_db_block]
  figure netlist_instances [llength [$block getInsts]]
  set ports 0
  set supplies {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || ([dict exists $pins $port] && [lindex [dict get $pins $port] 0] in {POWER GROUND})} {
      lappend supplies $port
      continue
    }
    incr ports
    if {![dict exists $signals $port]} {
      error "port $port of $netlist has no pin in $abstract"
    }
    if {[$bterm getIoType] ne [lindex [dict get $signals $port] 1]} {
      error "port $port is [$bterm getIoType] in $netlist and [lindex [dict get $signals $port] 1] in $abstract"
    }
  }
  if {$ports != [dict size $signals]} {
    error "$netlist has $ports signal ports and $abstract [dict size $signals] signal pins"
  }
  figure netlist_ports $ports
  figure netlist_supplies [lsort $supplies]
  exit 0
}

# timing: a netlist or a model, linked, with parasitics and constraints
foreach lib [input_files READBACK_LIBS] {
  read_liberty $lib
}
foreach netlist [input_files READBACK_NETLISTS] {
  read_verilog $netlist
}
link_design $::env(READBACK_TOP)

foreach {path spef} $::env(READBACK_SPEF) {
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
read_sdc [input_files READBACK_SDC]
set_propagated_clock [all_clocks]

# a loaded net without parasitics would time optimistically
if {[llength $::env(READBACK_SPEF)]} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set missing 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> driver]} {
      continue
    }
    set pin [get_pins -quiet $driver]
    if {$pin eq ""} {
      set pin [get_ports -quiet $driver]
    }
    if {$pin eq "" || [llength [get_fanout -from $pin -flat -pin_levels 1]] > 1} {
      incr missing
    }
  }
  figure unannotated_loaded_nets $missing
}

with_output_to_variable unconstrained {check_setup -unconstrained_endpoints}
figure unconstrained_endpoints [regexp -all -line {^\s+\S+} $unconstrained]
figure setup_wns [format %.4f [worst_slack -max]]
figure hold_wns [format %.4f [worst_slack -min]]

# slack of the paths through each port
if {$::env(READBACK_PORTS)} {
  foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    set end [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
    figure port "$port [worst max $end [get_ports $port]] [worst min $end [get_ports $port]]"
  }
}

# slack of the paths across the macros' edges, by bus
foreach instance $::env(READBACK_MACROS) {
  foreach group {wb_in wb_out rb_in rb_out ring_in ring_out scan_in scan_out} {
    set pins [get_pins -quiet $instance/${group}*]
    if {[llength $pins]} {
      figure edge "$instance/$group [worst max -through $pins] [worst min -through $pins]"
    }
  }
}

# clock arrival at every register, tiles' registers included in a flat netlist
if {$::env(READBACK_CLOCKS)} {
  foreach clock {clk ring_clk} {
    set total 0.0
    set count 0
    set early 1e9
    set late -1e9
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![string match sg13g2_* [[[$pin instance] cell] name]]} {
        continue
      }
      if {$clock ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
        continue
      }
      set min [get_property $pin arrival_min_rise]
      set max [get_property $pin arrival_max_rise]
      set total [expr {$total + ($min + $max) / 2.0}]
      set early [expr {min($early, $min)}]
      set late [expr {max($late, $max)}]
      incr count
    }
    figure clock "$clock $count [format %.4f [expr {$total / max(1, $count)}]] [format %.4f $early] [format %.4f $late]"
  }
}
