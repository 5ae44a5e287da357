foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
set name [[ord::get_db_block] getName]
set corner $::env(VIEWS_CORNER)

# A model that counts the driving cells adds their delay to every arc, so the
# constraints are read without them.
set source [open $::env(VIEWS_SDC)]
set filtered $::env(VIEWS_WORK)/${name}_${corner}_model.sdc
set target [open $filtered w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $filtered

read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner $::env(VIEWS_DIR)/${name}_$corner.lib
