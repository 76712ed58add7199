set stage_in 3_2_scan_stitch
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/port_buffers.tcl

# global placement leaves a few cells over the partitions below the north pins, so the rows are legalized first and the
# repairs see where those cells can stand
detailed_placement

# a buffer at every port
# sign-off asks for a buffer between each switching port and the logic behind it
buffer_ports -inputs -outputs
set buffered [buffered_ports]
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# legalizing moves some cells tens of microns in the sparse rows, so setup is repaired once more on the legal places
estimate_parasitics -placement
repair_timing -setup
detailed_placement
restore_port_buffers $buffered BUFx2_ASAP7_75t_R
check_placement
estimate_parasitics -placement
save_stage 3_3_place
write_verilog $results/3_3_place.v

# utilization of the top's own rows: cell area, taps included, over the core less the partitions and memories
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy]}]
set cells 0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set free [expr {$free - $area}]
  } else {
    set cells [expr {$cells + $area}]
    incr count
  }
}
set micron2 [expr {1.0 / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron]}]
set report [open $results/place_timing.txt w]
puts $report [format "cells %d, area %.0f um2 over %.0f um2 of the top's rows: utilization %.3f" $count \
  [expr {$cells * $micron2}] [expr {$free * $micron2}] [expr {$cells / $free}]]

# the spine alone: between the bank rows, from the west edge of the core to the codec
set spine_left [$core xMin]
set spine_bottom [[[$block findInst [lindex $banks_south 0]] getBBox] yMax]
set spine_right [[[$block findInst $codec_instance] getBBox] xMin]
set spine_top [[[$block findInst [lindex $banks_north 0]] getBBox] yMin]
set spine_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  lassign [$inst getLocation] x y
  if {$x >= $spine_left && $x < $spine_right && $y >= $spine_bottom && $y < $spine_top} {
    set spine_cells [expr {$spine_cells + double([$master getWidth]) * [$master getHeight]}]
  }
}
set spine_area [expr {double($spine_right - $spine_left) * ($spine_top - $spine_bottom)}]
puts $report [format "spine: area %.0f um2 of cells over %.0f um2: utilization %.3f" [expr {$spine_cells * $micron2}] \
  [expr {$spine_area * $micron2}] [expr {$spine_cells / $spine_area}]]

# slack as constrained for the flow, then in functional mode alone
# the flow leaves scan_en and test_mode free, so the reset bypass of the synchronizers and the scan enable are timed
# at the core clock too. With both held low only the functional paths are left.
foreach mode {flow functional} {
  if {$mode eq "functional"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  foreach clock [list $clock_port $fabric_clock_port] {
    set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
    if {[llength $paths]} {
      puts $report "$mode: worst setup slack on $clock [sta::format_time [[lindex $paths 0] slack] 1] ps"
    }
  }
  puts $report "$mode: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
  puts $report "$mode: total negative setup slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
}
close $report
report_checks -path_delay max -group_path_count 10 -format end >> $results/place_timing.txt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $results/place_timing.txt
