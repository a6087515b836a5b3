set_clock_uncertainty -setup 33 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the SRAM has a typical view only, so it is derated twice as much: its delays by 10% either way, and its
# own setup and hold checks made 10% longer. OpenSTA scales a check by the derate of the path it ends, late
# for setup and early for hold, and only with -cell_check, so both sides take 1.10.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_128x64]

# board
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# column drains
set_input_delay {*}$core -max 450 [get_ports {cd_valid[*] cd_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cd_valid[*] cd_data[*]}]
set_output_delay {*}$core -max 450 [get_ports {cd_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {cd_ready[*]}]

# fast-or
set_input_delay {*}$core -max 500 [get_ports {fo_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {fo_in[*]}]
set_output_delay {*}$core -max 500 [get_ports {fo_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {fo_out[*]}]

# frame stream
set_input_delay {*}$core -max 390 [get_ports fr_ready]
set_input_delay {*}$core -min 0 [get_ports fr_ready]
set_output_delay {*}$core -max 390 [get_ports {fr_data[*] fr_valid fr_last}]
set_output_delay {*}$core -min 0 [get_ports {fr_data[*] fr_valid fr_last}]

# trigger and crossing strobe
set_input_delay {*}$core -max 555 [get_ports {trig_valid trig_tag[*] bx_strobe bx_sync}]
set_input_delay {*}$core -min 0 [get_ports {trig_valid trig_tag[*] bx_strobe bx_sync}]

# axi4-lite slave
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi -max 1000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# scan chains, the last one on axi_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$axi -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[15]}]

# resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
# rst_n is asynchronous at the pin and reaches only the first stage of its synchronizer, so it is bounded
# to one core period instead of being timed against clk
set_max_delay 1087 -ignore_clock_latency -from [get_ports rst_n]
# a hold check on the asynchronous rst_n has no meaning, because the synchronizer absorbs any arrival time
set_false_path -hold -from [get_ports rst_n]
# axi_rst_n is asynchronous at the pin and reaches only the first stage of its synchronizer, so it is bounded
# to one core period instead of being timed against axi_clk
set_max_delay 1087 -ignore_clock_latency -from [get_ports axi_rst_n]
# a hold check on the asynchronous axi_rst_n has no meaning, because the synchronizer absorbs any arrival time
set_false_path -hold -from [get_ports axi_rst_n]
