source $::env(COMMON_DIR)/scan.tcl
scan_replace_flops

source $::env(LEVEL_DIR)/pins.tcl
