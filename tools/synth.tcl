set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# slow corner, three Vt flavours
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# cells left to layout or barred
# DFFHQx4 has no scan twin, scan flops come in by layout, and flops stay LVT like the clock tree. The flops with
# an asynchronous reset serve the reset synchronizers alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL}
set_dont_use {DFFHQNx*_ASAP7_75t_R DFFHQNx*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# sources
read_rtl -top $design -ignore_assertions {*}$::env(RTL_FILES)
foreach partition $::env(BLACKBOXES) {
  read_rtl -blackbox $partition
}
set_keep_hierarchy -all -min_size 1000 -across

# registers, resets and clock gates
set_reset_inputs $::env(RESETS)
set_reset_gates -where_needed
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
synthesize -effort medium
report_results > $results/1_synth_results.txt
report_cell_usage -flat > $results/1_synth_cells.txt
write_register_record $results/1_synth_registers.tsv
write_netlist -flat $results/1_synth.v
