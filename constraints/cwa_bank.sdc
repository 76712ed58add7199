source /opt/signoff/sdc.tcl

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
  set_clock_uncertainty -setup 300 [get_clocks clk]
} else {
  create_clock -name clk -period 888 [get_ports clk]
  set_clock_uncertainty -setup 27 [get_clocks clk]
}
set_clock_uncertainty -hold 8 [get_clocks clk]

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
# the register files have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets against the top's flops
set outside [at_mean_arrival clk]

# reset copy and test
set_input_delay {*}$outside -max 266 [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 44 [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 577 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# write and probe from the steer register
set_input_delay {*}$outside -max 266 [get_ports {in_valid in_probe in_block[*] in_line[*] in_data[*] in_strb[*]}]
set_input_delay {*}$outside -min 44 [get_ports {in_valid in_probe in_block[*] in_line[*] in_data[*] in_strb[*]}]
set_output_delay {*}$outside -max 577 [get_ports in_stop]
set_output_delay {*}$outside -min 0 [get_ports in_stop]

# eviction stream
set_input_delay {*}$outside -max 266 [get_ports ev_grant]
set_input_delay {*}$outside -min 44 [get_ports ev_grant]
set_output_delay {*}$outside -max 577 [get_ports {ev_req ev_valid ev_entry[*] ev_line[*] ev_block[*] ev_data[*] ev_mask[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ev_req ev_valid ev_entry[*] ev_line[*] ev_block[*] ev_data[*] ev_mask[*]}]

# fill and retire
set_input_delay {*}$outside -max 266 [get_ports {fill_valid fill_entry[*] fill_line[*] fill_data[*] fill_mask[*] ret_valid ret_entry[*]}]
set_input_delay {*}$outside -min 44 [get_ports {fill_valid fill_entry[*] fill_line[*] fill_data[*] fill_mask[*] ret_valid ret_entry[*]}]

# forwarding response
set_output_delay {*}$outside -max 577 [get_ports {fwd_valid fwd_hit fwd_data[*] fwd_mask[*]}]
set_output_delay {*}$outside -min 0 [get_ports {fwd_valid fwd_hit fwd_data[*] fwd_mask[*]}]

# configuration and status
set_input_delay {*}$outside -max 266 [get_ports {cfg_threshold[*] cfg_timeout[*] cfg_drain}]
set_input_delay {*}$outside -min 44 [get_ports {cfg_threshold[*] cfg_timeout[*] cfg_drain}]
set_output_delay {*}$outside -max 577 [get_ports sts_busy]
set_output_delay {*}$outside -min 0 [get_ports sts_busy]

# test controls in the flow
# the flow's own mode leaves scan_en and test_mode free, for hold repair on the shift paths. Their setup paths exist
# in neither sign-off mode, since func holds both at 0 and shift runs at 10 ns, so the flow does not repair them.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}
