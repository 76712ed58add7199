source /opt/signoff/sdc.tcl

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core and fabric clocks
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name hclk -period 10000 [get_ports hclk]
  set_clock_uncertainty -setup 300 [get_clocks {clk hclk}]
} else {
  create_clock -name clk -period 888 [get_ports clk]
  create_clock -name hclk -period 2500 [get_ports hclk]
  set_clock_uncertainty -setup 27 [get_clocks clk]
  set_clock_uncertainty -setup 75 [get_clocks hclk]
}
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# clock crossings
# configuration and status cross as held words behind four-phase handshakes with two-flop synchronizers, so every
# path between the clocks is bounded by one core period and has no hold check.
set_max_delay -ignore_clock_latency 888 -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 888 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# test controls
# the flow leaves scan_en and test_mode free so that clocks pass the clock gates and shift paths get hold repair.
if {$mode eq "func"} {
  # functional mode: scan shift and test mode off
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # shift mode: scan enable and test mode held on for the whole shift
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the bank register files and the metadata memories have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64 */fakeram7_256x32}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets against the mean clock arrival at the port flops
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# resets
# rst_n and hresetn assert asynchronously through the reset synchronizers, and rst_n also gates the ready and valid
# outputs, so their paths are bounded by one core period with no hold check. The zero input delays only give the
# timer a start, at the clock's source: a reference pin would add the tree's latency, which the bound leaves out.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
set_max_delay -ignore_clock_latency 888 -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# cache write channel and read probe
set cache_inputs [get_ports {cw_valid cw_addr[*] cw_data[*] cw_strb[*] cr_valid cr_addr[*]}]
set cache_outputs [get_ports {cw_ready cr_ready}]
set_input_delay {*}$core -max 400 $cache_inputs
set_input_delay {*}$core -min 0 $cache_inputs
set_output_delay {*}$core -max 400 $cache_outputs
set_output_delay {*}$core -min 0 $cache_outputs

# forwarding response
set probe_outputs [get_ports {fwd_valid fwd_hit fwd_data[*] fwd_mask[*]}]
set_output_delay {*}$core -max 355 $probe_outputs
set_output_delay {*}$core -min 0 $probe_outputs

# AXI4 memory port
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid[*] m_axi_bresp[*] m_axi_arready
  m_axi_rvalid m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast}]
set axi_outputs [get_ports {m_axi_awvalid m_axi_awid[*] m_axi_awaddr[*] m_axi_awlen[*] m_axi_wvalid m_axi_wdata[*]
  m_axi_wstrb[*] m_axi_wlast m_axi_bready m_axi_arvalid m_axi_arid[*] m_axi_araddr[*] m_axi_arlen[*] m_axi_rready}]
set_input_delay {*}$core -max 445 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 445 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# AHB-Lite registers
set ahb_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_wdata[*]
  ahb_ready}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_readyout ahb_rdata[*] ahb_resp}]
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# test
# scan_en and test_mode are held steady through each mode, so they count as arriving with the clock edge. Chain 81 is
# the top's own chain on hclk, and the other 81 shift on clk.
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 81} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[81]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[81]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[81]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[81]}]

# functional ports in shift
if {$mode eq "shift"} {
  # scan enable holds every scan flop on its scan input, so while the chains shift no flop captures from a
  # functional input and nothing outside captures from a functional output. Cut them in shift only.
  set_false_path -from [concat $cache_inputs $axi_inputs $ahb_inputs]
  # functional outputs, for the same reason
  set_false_path -to [concat $cache_outputs $probe_outputs $axi_outputs $ahb_outputs]
}

# test controls in the flow
# the flow's own mode leaves scan_en and test_mode free, for hold repair on the shift paths. Their setup paths exist
# in neither sign-off mode, since func holds both at 0 and shift runs at 10 ns, so the flow does not repair them.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}
