# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_2P_512x16_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
}

# Scan flops are swapped in after the floorplan, and delay cells appear only where the RTL names them.
set dont_use {
    sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
    sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_sdf* sg13g2_lgcp_* sg13g2_slgcp_*
}
read_liberty -dont_use $dont_use $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# SETTINGS
set_thread_count $::env(SYNTH_THREADS)
set_design_rules -same_polarity

# Registers stay as the RTL names them, so that the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers

# Cells are grouped by module, so that every cell name begins with its unit instance.
set_keep_hierarchy -all -across

# DESIGN
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
link_design $::env(SYNTH_TOP)

# Kit cells of the wrappers stay as placed, also where they are always enabled.
set wrapped [get_cells -hierarchical -quiet {*u_cell *u_macro}]
if {[llength $wrapped]} {
    set_dont_touch $wrapped
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
set out $::env(SYNTH_OUT)
synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/timing.rpt
report_check_types -violators > $out/drv.rpt
write_netlist -flat -paths $out/$::env(SYNTH_TOP).v
