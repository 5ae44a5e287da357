read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set name [$block getName]
set dir $::env(VIEWS_DIR)

# fill and other cells without a signal pin stay out of both netlists
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $dir/$name.v
write_verilog -include_pwr_gnd -remove_cells $physical $dir/$name.pg.v

write_abstract_lef -bloat_occupied_layers $dir/$name.lef

# parasitics
# The platform's rules hold one model, the nominal one. The corners' files
# scale its capacitance, resistance as extracted, so that they match the
# parasitics that sign-off times.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
set nominal $::env(VIEWS_WORK)/${name}_nominal.spef
write_spef $nominal

foreach {corner factor} $::env(VIEWS_CAP_SCALE) {
  set source [open $nominal]
  set target [open $dir/${name}_$corner.spef w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $target "*C_UNIT [format %.6g [expr {$value * $factor}]] $unit"
      set scaled 1
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  if {!$scaled} {
    error "$nominal has no *C_UNIT line"
  }
}
file delete $nominal
