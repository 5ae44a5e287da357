add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails, then TopMetal1 and TopMetal2 straps over the whole block. The rows
# in the memories' pin channels reach the grid only through the TopMetal1
# straps above them, so the 25.2 um pitch puts a strap of each supply into
# every 44 um channel.
define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 25.2 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# tiles: TopMetal1 lands on their Metal5 supply pins
define_pdn_grid -macro -name tiles -cells mle_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}

# memories stand turned, so their Metal4 supply pins run east to west and
# TopMetal1 crosses them directly. VDD! runs the 38.8 um next to the pin edge
# and VDDARRAY! the 73.3 um beyond it, and the 25.2 um pitch crosses both.
define_pdn_grid -macro -name memories -cells RM_IHPSG13_1P_256x32_c2_bm_bist -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {Metal4 TopMetal1}
