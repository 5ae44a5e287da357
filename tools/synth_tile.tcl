set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set platform $::env(PLATFORM_DIR)

# libraries
# Scan flops are barred here because scan is inserted in the layout. The clock gate that mle_clock_gate
# instantiates stays as written.
read_liberty -dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2} \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# design
read_rtl -top mle_tile {*}$sources
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $::env(SYNTH_THREADS)

# constraints
read_sdc -read_dir /opt/signoff constraints/mle_tile_func.sdc

# synthesis
synthesize -stages $out/stages
report_results
report_checks -path_count 10 -group_path_count 10 > $out/paths.txt
report_cell_usage > $out/cells.txt
write_netlist $out/mle_tile.v
