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

# parasitics of each corner
source $::env(COMMON_DIR)/parasitics.tcl
write_corner_spefs $::env(VIEWS_RCX_RULES) $::env(VIEWS_CAP_SCALE) $::env(VIEWS_WORK) $dir/$name
