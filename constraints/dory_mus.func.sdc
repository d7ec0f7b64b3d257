set core_period 8.5
set dma_period 10.0

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name dma_clk -period $dma_period [get_ports dma_clk]
set_clock_uncertainty -setup 0.3 [get_clocks dma_clk]
set_clock_uncertainty -hold 0.05 [get_clocks dma_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# scan_mode low selects the synchronized resets, scan_en low keeps every flop on its data input
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# macro read outputs
# The layout platform's copy of the macros' Liberty, which sign-off reads, gives A_DOUT a limit of 6.4e-14 in a file
# counted in pF, where the kit's own Liberty gives 0.064 pF, so the kit's 64 fF is restated here.
set_max_capacitance 0.064 [get_pins {*.u_macro/A_DOUT[*]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set dma [at_mean_arrival dma_clk]

# host update stream
set_input_delay {*}$core -max 3.8 [get_ports {host_valid host_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {host_valid host_data[*]}]
set_output_delay {*}$core -max 3.8 [get_ports host_ready]
set_output_delay {*}$core -min 0.0 [get_ports host_ready]

# relocation stream and completions
set_input_delay {*}$core -max 3.8 [get_ports {gc_valid gc_data[*] gc_done_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {gc_valid gc_data[*] gc_done_ready}]
set_output_delay {*}$core -max 3.8 [get_ports {gc_ready gc_done_valid gc_done_lpn[*] gc_done_ppn[*] gc_done_status[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {gc_ready gc_done_valid gc_done_lpn[*] gc_done_ppn[*] gc_done_status[*]}]

# lookup requests
set_input_delay {*}$core -max 3.4 [get_ports {lkp_req_valid lkp_req_tag[*] lkp_req_lpn[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {lkp_req_valid lkp_req_tag[*] lkp_req_lpn[*]}]
set_output_delay {*}$core -max 3.4 [get_ports lkp_req_ready]
set_output_delay {*}$core -min 0.0 [get_ports lkp_req_ready]

# lookup responses
set_input_delay {*}$core -max 4.2 [get_ports lkp_rsp_ready]
set_input_delay {*}$core -min 0.0 [get_ports lkp_rsp_ready]
set_output_delay {*}$core -max 4.2 [get_ports {lkp_rsp_valid lkp_rsp_tag[*] lkp_rsp_ppn[*] lkp_rsp_result[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {lkp_rsp_valid lkp_rsp_tag[*] lkp_rsp_ppn[*] lkp_rsp_result[*]}]

# status
set_output_delay {*}$core -max 4.6 [get_ports stat_*]
set_output_delay {*}$core -min 0.0 [get_ports stat_*]

# macro test access
set_input_delay {*}$core -max 3.4 [get_ports {bist_en bist_men bist_wen bist_ren bist_addr[*] bist_din[*] bist_bm[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {bist_en bist_men bist_wen bist_ren bist_addr[*] bist_din[*] bist_bm[*]}]
set_output_delay {*}$core -max 3.4 [get_ports {bist_ready bist_fail[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {bist_ready bist_fail[*]}]

# scan chains, idle in this mode
set_input_delay {*}$core -max 3.4 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 3.4 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$dma -max 3.4 [get_ports scan_in[7]]
set_input_delay {*}$dma -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$dma -max 3.4 [get_ports scan_out[7]]
set_output_delay {*}$dma -min 0.0 [get_ports scan_out[7]]

# segment streams
set_input_delay {*}$dma -max 5.0 [get_ports {seg_ld_tvalid seg_ld_tdata[*] seg_ld_tlast seg_wb_tready}]
set_input_delay {*}$dma -min 0.0 [get_ports {seg_ld_tvalid seg_ld_tdata[*] seg_ld_tlast seg_wb_tready}]
set_output_delay {*}$dma -max 5.0 [get_ports {seg_ld_tready seg_wb_tvalid seg_wb_tdata[*] seg_wb_tlast seg_wb_tuser[*]}]
set_output_delay {*}$dma -min 0.0 [get_ports {seg_ld_tready seg_wb_tvalid seg_wb_tdata[*] seg_wb_tlast seg_wb_tuser[*]}]

# resets
# both resets are asserted asynchronously and released through mus_reset_sync, so their paths are bound to one core period without a hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n dma_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n dma_rst_n}]

# clock crossings
# first stages of every mus_sync, whose data comes from outside its own instance
set first_stages {}
foreach pin [get_pins {*.sync_q[*]*/D}] {
  set name [get_full_name $pin]
  set own [string range $name 0 [string first ".sync_q\[" $name]]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq {} || [string first $own [get_full_name $driver]] != 0} {
    lappend first_stages $name
  }
}
# gray pointers and reset requests enter the other domain only through a first stage, and half a core period bounds
# the skew between a pointer's bits. A request set by the reset that tears a pointer is not timed here, so make
# reset-order checks on the layout that it reaches its first stage within one reader edge of the pointer.
set_max_delay [expr {$core_period / 2.0}] -ignore_clock_latency -to [get_pins $first_stages]
set_false_path -hold -to [get_pins $first_stages]
# fifo words are read in the other domain only after their synchronized write pointer has passed them, so they stand still while read
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_seg_engine.u_wb_fifo.fifo_mem*}] -to [get_clocks dma_clk]
set_false_path -hold -from [get_cells {u_seg_engine.u_wb_fifo.fifo_mem*}] -to [get_clocks dma_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_seg_engine.u_ld_fifo.fifo_mem*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_seg_engine.u_ld_fifo.fifo_mem*}] -to [get_clocks core_clk]
