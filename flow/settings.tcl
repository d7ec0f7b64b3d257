# kit
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set log_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set cache_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_lefs [list $platform/lef/$log_macro.lef $platform/lef/$cache_macro.lef]
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
set slow_libs [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/${log_macro}_slow_1p08V_125C.lib \
  $kit_dir/${cache_macro}_slow_1p08V_125C.lib]
set site CoreSite
set threads [expr {min(8, [info exists ::env(THREADS)] ? $::env(THREADS) : 8)}]

# floorplan
# outline of the frozen RTL (route-13), which later RTL keeps; both boxes on the 0.48 x 3.78 um site grid
set die_box {0 0 2773.44 1859.76}
set core_box {10.08 11.34 2763.36 1848.42}
set utilization 0.52
set halo 10
set west_strip 470
set spine 280
set east_strip 135
set log_channel 120
set log_channel_range {110 130}
set cache_channel 160
set pair_gap 20
set pairs_in_log_column 4
set utilization_allowance 3
# the drain changed after the freeze adds 1.25 points of this core at the start (53.2% against the planned 52%), and
# the 16-word segment FIFOs of release 1.4 1.9 points placed (57.5% against 55.6%); the outline may not grow, so the
# placed band gets 3.5 points on top of the buffers' 3
set utilization_after_freeze 3.5

# pins
set pin_order flow/pin_order.cfg

# scan
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set core_chains 7
set dma_chains 1
set scan_buffer sg13g2_buf_4
set scan_fanout 8
set scan_band_rows 8
set chain_balance 5

# power grid
set supply_pin_layer TopMetal1
set rail_width 0.44
set top_strap_width 3.6
set top_strap_pitch 60.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set row_strap_width 1.6
set row_strap_rows 32

# placement
set port_buffer sg13g2_buf_4
set read_register_rows 3
set place_density 0.60
set mouth_depth 60
set mouth_density 45
set arbiter_reach 60
set arbiter_density 70
set signal_layers Metal2-Metal5

# clock tree
set fast_libs [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/${log_macro}_fast_1p32V_m55C.lib \
  $kit_dir/${cache_macro}_fast_1p32V_m55C.lib]
set core_clock_port core_clk
set dma_clock_port dma_clk
set trunk_buffer sg13g2_buf_16
set trunk_segment 800
set pad_buffer sg13g2_buf_2
set balance_tolerance 0.06
set leaf_fanout 8
set leaf_diameter 100
set leaf_slew 0.15
set leaf_driver_upsize {sg13g2_buf_1 sg13g2_buf_2}
set relieve_reach 150
set spare_leaf_fanout 7
set spare_leaf_registers {u_config.* g_bank*.u_bank.gq_count* g_bank*.u_bank.age_* g_bank*.u_bank.lk_block* g_bank*.u_bank.read_host* g_bank*.u_bank.read_relocate*}
set hold_margin 0.1
set insertion_limit 3.0

# routing
set route_adjustments {Metal2 0 Metal3 0 Metal4 0 Metal5 0}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set route_repair_rounds 6
set routed_repair_rounds 4
set setup_margin 0.5
set wire_cap_scale {slow 1.12 fast 0.88}
# buffers for useful skew, each with the clock latency that it adds at the slow corner with a few registers behind it
set skew_buffers {sg13g2_buf_2 0.15 sg13g2_buf_1 0.08}
set skew_rounds 3
set skew_keep 0.05
set limit_margin 20
set max_wire_length 1000
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
