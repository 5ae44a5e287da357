source $::env(LEVEL_DIR)/ports.tcl
source $::env(LEVEL_DIR)/stitch.tcl
source $::env(LEVEL_DIR)/spares.tcl
