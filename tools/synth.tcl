# Synthesis of the top level at the slow corner
# Words: TOP NETLIST STAGES_DIR SDC RTL_FILES..

lassign $argv top netlist stages sdc
set sources [lrange $argv 4 end]
set_thread_count $::env(THREADS)

# Slow corner, cells and SRAM
# The platform's copies of the kit views, which sign-off times with.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Cells left to layout
# Scan flip-flops come in by the layout's swap, and delay cells only by hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold}

# Register policy
# Every register of the RTL keeps its name and stays, even a constant or duplicated one, so that the
# sign-off rtl check can pair registers one to one; this costs a few percent of cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n bx_rst_n}

read_rtl -top $top {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $stages

report_results
report_cell_usage -flat
report_worst_slack -max
report_tns -max
report_checks -path_count 5 -group_path_count 5

write_netlist $netlist
