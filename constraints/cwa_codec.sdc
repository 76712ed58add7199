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

# eviction stream from the arbiter
set_input_delay {*}$outside -max 266 [get_ports {ln_valid ln_bank[*] ln_entry[*] ln_line[*] ln_block[*] ln_data[*] ln_mask[*]}]
set_input_delay {*}$outside -min 44 [get_ports {ln_valid ln_bank[*] ln_entry[*] ln_line[*] ln_block[*] ln_data[*] ln_mask[*]}]
set_output_delay {*}$outside -max 577 [get_ports ln_free]
set_output_delay {*}$outside -min 0 [get_ports ln_free]

# fill lines to the banks
set_output_delay {*}$outside -max 577 [get_ports {fill_valid fill_bank[*] fill_entry[*] fill_line[*] fill_data[*] fill_mask[*]}]
set_output_delay {*}$outside -min 0 [get_ports {fill_valid fill_bank[*] fill_entry[*] fill_line[*] fill_data[*] fill_mask[*]}]

# sector write stream
set_output_delay {*}$outside -max 577 [get_ports {wsec_valid wsec_first wsec_last wsec_block[*] wsec_len[*] wsec_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {wsec_valid wsec_first wsec_last wsec_block[*] wsec_len[*] wsec_data[*]}]
set_input_delay {*}$outside -max 266 [get_ports wsec_credit]
set_input_delay {*}$outside -min 44 [get_ports wsec_credit]

# sector read stream
set_output_delay {*}$outside -max 577 [get_ports {rsec_req rsec_block[*] rsec_len[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rsec_req rsec_block[*] rsec_len[*]}]
set_input_delay {*}$outside -max 266 [get_ports {rsec_valid rsec_data[*] rsec_last}]
set_input_delay {*}$outside -min 44 [get_ports {rsec_valid rsec_data[*] rsec_last}]

# code lookup and update
set_output_delay {*}$outside -max 577 [get_ports {meta_req meta_req_block[*] meta_upd_valid meta_upd_block[*] meta_upd_code[*] meta_upd_bank[*] meta_upd_entry[*] meta_upd_write}]
set_output_delay {*}$outside -min 0 [get_ports {meta_req meta_req_block[*] meta_upd_valid meta_upd_block[*] meta_upd_code[*] meta_upd_bank[*] meta_upd_entry[*] meta_upd_write}]
set_input_delay {*}$outside -max 266 [get_ports {meta_rsp_valid meta_rsp_code[*] meta_upd_credit}]
set_input_delay {*}$outside -min 44 [get_ports {meta_rsp_valid meta_rsp_code[*] meta_upd_credit}]

# test controls in the flow
# the flow's own mode leaves scan_en and test_mode free, for hold repair on the shift paths. Their setup paths exist
# in neither sign-off mode, since func holds both at 0 and shift runs at 10 ns, so the flow does not repair them.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}
