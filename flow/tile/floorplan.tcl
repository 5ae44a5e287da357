source $::env(COMMON_DIR)/scan.tcl
scan_replace_flops

source $::env(LEVEL_DIR)/pins.tcl

# the bus and ring registers drive the east pins, and stand in a strip
# behind the west pins that feed them.
source $::env(COMMON_DIR)/regions.tcl
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set left [expr {[$core xMin] / double($dbu)}]
region_create bus_registers INCLUSIVE \
  [list $left [expr {[$core yMin] / double($dbu)}] [expr {$left + $::env(BUS_STRIP)}] [expr {[$core yMax] / double($dbu)}]] \
  [region_output_registers {wb_out_* rb_out_* ring_out*}]
