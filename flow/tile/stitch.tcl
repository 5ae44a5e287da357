source $::env(COMMON_DIR)/scan.tcl

set domains [scan_flops_by_clock]
dict lappend domains clk {*}[scan_unclocked $domains]
set list [scan_list_open]

# sixteen chains on clk, each from its west pin to the east pin at the same height
set chains [scan_keep_synchronizers [lmap band [scan_bands [dict get $domains clk] 16] {
  scan_order_band $band
}]]
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [lindex $chains $chain]
  set last [scan_stitch [scan_port_net "scan_in\[$chain\]"] $flops]
  scan_attach [[ord::get_db_block] findBTerm "scan_out\[$chain\]"] $last
  scan_list_add $list $chain [lmap inst $flops {$inst getName}]
}

# one chain on ring_clk
set flops [lindex [scan_keep_synchronizers [list [scan_order_band [lindex [scan_bands [dict get $domains ring_clk] 1] 0]]]] 0]
set last [scan_stitch [scan_port_net scan_ring_in] $flops]
scan_attach [[ord::get_db_block] findBTerm scan_ring_out] $last
scan_list_add $list ring [lmap inst $flops {$inst getName}]

close $list
scan_buffer_ports

source $::env(COMMON_DIR)/regions.tcl
region_release
source $::env(LEVEL_DIR)/spares.tcl
