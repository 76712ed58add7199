set stage_in 5_2_route
set sdc_later 1
source [file dirname [info script]]/open.tcl

set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# fill every row
# the cells carry only their rails, which lie on the rows' own M1 rails, so the routes need no change.
# each threshold flavour has its own fill, since rows take the implant of the cells beside the gap
set fill_masters {}
foreach vt {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_masters DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
global_connect
check_placement

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# parasitics for the level above and the flat timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
# again with the wires, since the port budgets take the registers' mean arrival when the SDC is read
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set report [open $results/final_$corner.txt w]
puts $report "corner $corner"
puts $report "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $report "total negative setup slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $report "worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
puts $report "total negative hold slack [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
set fill 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
    incr fill
  }
}
puts $report "fill and decap cells $fill"
puts $report "mean register clock arrival [format %.1f [mean_clock_arrival clk]] ps"
close $report
report_checks -path_delay max -format end -group_path_count 5 >> $results/final_$corner.txt
report_checks -path_delay min -format end -group_path_count 5 >> $results/final_$corner.txt
