set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3}
set corner $::env(FLAT_CORNER)

proc flat_input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat: $name is not set"
    exit 2
  }
  foreach path $::env($name) {
    if {![file readable $path]} {
      puts "flat: $name names $path, which cannot be read"
      exit 2
    }
  }
  return $::env($name)
}

# cells and memories of the corner
foreach lib [flat_input FLAT_LIBS] {
  read_liberty $lib
}

# netlists, the tile's first so that the top links its instances to it
read_verilog [flat_input FLAT_TILE_NETLIST]
read_verilog [flat_input FLAT_TOP_NETLIST]
link_design mle_top

# parasitics
read_spef [flat_input FLAT_TOP_SPEF]
set tile_spef [flat_input FLAT_TILE_SPEF]
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}

# The constraints hold the test controls low only where sign-off reads them,
# and take the registers' mean clock arrival only once the tree is built.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [flat_input FLAT_SDC]
set_propagated_clock [all_clocks]

# A loaded net without parasitics would time optimistically, so none may be left.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ } $annotation]} {
  puts $annotation
  puts "flat: no parasitic annotation was reported at $corner"
  exit 2
}
set unannotated {}
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq "" || [llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
if {[llength $unannotated] > 0} {
  puts "flat: [llength $unannotated] loaded drivers lack parasitics at $corner, such as [lrange $unannotated 0 4]"
  exit 2
}
puts "flat: parasitics on every loaded net at $corner, $unloaded unloaded drivers without"
