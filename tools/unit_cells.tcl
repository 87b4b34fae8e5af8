set_thread_count 4

set out $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# libraries, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

# cells kept out of the netlist
# scan twins are swapped in after the floorplan, so synthesis maps to plain flops only
set_dont_use {
  sg13g2_sdf*
  sg13g2_dfrbp_2
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_dl*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_antennanp
}

# register rules
# every register stays under its RTL name and polarity, constant and equal ones too, because the
# sign-off comparison with the RTL cannot follow registers that synthesis drops or joins
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units kept apart, so that their cells can be counted
set_keep_hierarchy {read_scheduler lane_pointer_interpreter lane_packer delay_bank path_monitor register_file context_ram ingress_port egress_formatter}

read_rtl -top $::env(RTL_TOP) {*}$::env(RTL_FILES)
link_design $::env(RTL_TOP)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# a clock gate whose enable is constant would otherwise be dropped
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize

write_netlist $out/units.v
report_cell_usage > $out/units_cells.rpt
