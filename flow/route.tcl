set pass $::env(ROUTE_PASS)
set stage_in [dict get {global 4_1_cts detail 5_1_global_route balance 5_2_route hold 5_2_route report 5_2_route} $pass]
set sdc_later 1
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/partitions.tcl

set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# the port budgets count from the registers' mean clock arrival, which the SDC takes when it is read: it is read
# again whenever new parasitics are loaded, or the budgets stand on the arrivals without wires (38 ps early at the
# top, where the flow read +5.0 ps of setup on m_axi_wready and sign-off -31.0 ps)
proc read_constraints_again {} {
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

if {$pass eq "global"} {
  global_route -congestion_report_file $results/5_1_congestion.rpt -allow_congestion -verbose
  estimate_parasitics -global_routing
  read_constraints_again
  save_stage 5_1_global_route
} elseif {$pass eq "detail"} {
  detailed_route -output_drc $results/5_2_route_drc.rpt -verbose 1
  save_stage 5_2_route
  write_verilog $results/5_2_route.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} elseif {$pass eq "balance"} {
  # partitions' clock pins against the top's registers, on the extracted routes
  # the tree's feed for each partition was picked on estimated wires, and the top's own tree came out later once
  # routed. Delay buffers go in at the clock pin of every partition whose registers run early by more than one
  # buffer's worth, until they come within it.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/5_2_route_$pass.spef
  read_spef $results/5_2_route_$pass.spef
  read_constraints_again
  set latencies [partition_latencies]
  set target [mean_clock_arrival clk]
  set step 20.0
  set added 0
  global_route -start_incremental
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $latencies $master]} continue
    set pin [get_pins [$inst getName]/$clock_port]
    for {set count 0} {$count < 12} {incr count} {
      set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
      set early [expr {$target - $arrival - [dict get $latencies $master]}]
      if {$early < $step} break
      set name clkdelay_[$inst getName]_$count
      insert_buffer -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name $name -net_name ${name}_net
      [[$inst findITerm $clock_port] getNet] setSigType CLOCK
      incr added
    }
    puts [format "route: %s registers %.1f ps off the top's mean of %.1f ps after %d delay buffers" [$inst getName] \
      [expr {-$early}] $target $count]
  }
  detailed_placement
  global_route -end_incremental
  if {$added} {
    detailed_route -output_drc $results/5_2_route_drc.rpt -verbose 1
  }
  save_stage 5_2_route
  write_verilog $results/5_2_route.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} elseif {$pass eq "hold"} {
  # hold on the extracted routes, at FF and then at SS
  # the register files' inputs read up to 9 ps less hold slack here than on the tree's estimates; the buffers that
  # mend them are routed incrementally.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/5_2_route_$pass.spef
  read_spef $results/5_2_route_$pass.spef
  read_constraints_again
  set cells_in [llength [$block getInsts]]
  global_route -start_incremental
  # the last few setup misses on the extracted routes, at the slow corner only
  if {$corner eq "SS"} {
    set setup_margin 5
    if {[info exists repair_setup_margin]} {
      set setup_margin $repair_setup_margin
    }
    repair_timing -setup -setup_margin $setup_margin
  }
  repair_timing -hold -hold_margin 6
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $results/5_2_route_drc.rpt -verbose 1
  puts "route: [expr {[llength [$block getInsts]] - $cells_in}] cells added by hold repair"
  save_stage 5_2_route
  write_verilog $results/5_2_route.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

# the timer takes the extracted wires only through a parasitics file
if {$pass ne "global"} {
  write_spef $results/5_2_route_$pass.spef
  read_spef $results/5_2_route_$pass.spef
  read_constraints_again
}

# figures of the pass
set report [open $results/route_${pass}_$corner.txt w]
puts $report "corner $corner"
puts $report "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $report "total negative setup slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $report "worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
puts $report "total negative hold slack [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_property $pin instance] is_macro]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
puts $report [format "register clock arrival, late, %.1f to %.1f ps at %d pins" [lindex $arrivals 0] [lindex $arrivals end] \
  [llength $arrivals]]
close $report
report_checks -path_delay max -format end -group_path_count 5 >> $results/route_${pass}_$corner.txt
report_checks -path_delay min -format end -group_path_count 5 >> $results/route_${pass}_$corner.txt
report_checks -path_delay max -digits 1 >> $results/route_${pass}_$corner.txt
