set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set report_file $results/flat_timing_${mode}_$corner.txt
if {[info exists ::env(REPORT_FILE)]} {
  set report_file $::env(REPORT_FILE)
}
file mkdir [file dirname $report_file]
file delete $report_file

foreach file [concat $::env(NETLISTS) $::env(TOP_SPEF) [dict values $::env(INSTANCE_SPEFS)]] {
  if {![file exists $file]} {
    error "flat timing: missing $file"
  }
}

# one corner for every level
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
}
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# the partitions come in as netlists, not as abstracts, so that the paths inside them are timed. The hierarchy is
# kept because each partition's parasitics are read under its instance and reach its ports.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -hier cwa_top

read_spef $::env(TOP_SPEF)
dict for {instance spef} $::env(INSTANCE_SPEFS) {
  read_spef -path $instance $spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# figures
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set report [open $report_file w]
puts $report "flat cwa_top, mode $mode, corner $corner"
puts $report "netlists: [join $::env(NETLISTS) {, }]"
puts $report "parasitics: $::env(TOP_SPEF), [join [lmap {instance spef} $::env(INSTANCE_SPEFS) {string cat $instance " " $spef}] {, }]"
puts $report "cells [llength [get_cells -hierarchical *]]"
puts $report "worst setup slack [sta::format_time $setup 1] ps"
puts $report "total negative setup slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $report "worst hold slack [sta::format_time $hold 1] ps"
puts $report "total negative hold slack [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
close $report
report_checks -path_delay max -format end -group_path_count 10 >> $report_file
report_checks -path_delay min -format end -group_path_count 10 >> $report_file
report_checks -path_delay max -digits 1 -fields {fanout cap slew} >> $report_file
report_checks -path_delay min -digits 1 -fields {fanout cap slew} >> $report_file

# register to register alone, where the ports' budgets and their reference play no part
set file [open $report_file a]
puts $file "\nregister to register"
close $file
set from [all_registers -clock_pins]
set to [all_registers -data_pins]
report_checks -from $from -to $to -path_delay max -format end -group_path_count 5 >> $report_file
report_checks -from $from -to $to -path_delay min -format end -group_path_count 5 >> $report_file

foreach {check slack} [list setup $setup hold $hold] {
  if {![string is double -strict $slack] || abs($slack) > 1e-6} {
    error "flat timing: no $check figure"
  }
  if {$slack < 0} {
    error "flat timing: negative $check slack [sta::format_time $slack 1] ps, see $report_file"
  }
}
