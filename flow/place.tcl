set stage_in 3_2_scan_stitch
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/port_buffers.tcl

# a buffer at every port
# sign-off asks for a buffer between each switching port and the logic behind it, and the buffer at the pin also
# takes the long wire from the level above.
buffer_ports -inputs -outputs
set buffered [buffered_ports]
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
restore_port_buffers $buffered BUFx2_ASAP7_75t_R
check_placement
estimate_parasitics -placement
save_stage 3_3_place
write_verilog $results/3_3_place.v

set report [open $results/place_timing.txt w]
puts $report "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $report "total negative setup slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $results/place_timing.txt
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $results/place_timing.txt
