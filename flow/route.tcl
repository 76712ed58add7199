set pass $::env(ROUTE_PASS)
set stage_in [dict get {global 4_1_cts detail 5_1_global_route balance 5_2_route hold 5_2_route report 5_2_route} $pass]
set sdc_later 1
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/partitions.tcl
source [file dirname [info script]]/port_buffers.tcl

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

  # leaves of the core clock levelled, on the extracted routes
  # the tree builder reckons its levels on its own wire model, so once routed whole leaves of the top's tree lead
  # the registers' mean by one or two buffer levels, and the SRAM pins' gates, fed on estimated wires, by more.
  # Where a leaf's registers lead the mean by more than the tolerance, delay buffers go in front of the leaf's
  # driver, a buffer or a clock gate, one at a time, each timed in every size of the list; the gates and these
  # buffers are then kept as they are, so that later repair leaves the levels.
  if {[info exists leaf_balance_tolerance]} {
    set leaves {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set input [$inst findITerm CLK]
        set output [$inst findITerm GCLK]
      } elseif {[string match clkbuf_* [$inst getName]]} {
        set input [$inst findITerm A]
        set output [$inst findITerm Y]
      } else {
        continue
      }
      if {[$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
      set flops {}
      foreach load [[$output getNet] getITerms] {
        set load_master [[[$load getInst] getMaster] getName]
        set load_pin [[$load getMTerm] getName]
        if {$load_pin eq "CLK" && ([string match DFF* $load_master] || [string match SDF* $load_master]) ||
            $load_pin in {clk rclk wclk} && [string match fake* $load_master]} {
          lappend flops [get_pins [[$load getInst] getName]/$load_pin]
        }
      }
      if {![llength $flops]} continue

      # core clock leaves only
      set net [$input getNet]
      set root ""
      while {$net ne "NULL" && $root eq ""} {
        foreach bterm [$net getBTerms] {
          set root [$bterm getName]
        }
        set next NULL
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK} && [$pin getNet] ne "NULL"} {
              set next [$pin getNet]
            }
          }
        }
        set net $next
      }
      if {$root ne $clock_port} continue
      set sum 0
      foreach pin $flops {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      }
      dict set leaves $inst [list $input [llength $flops] [expr {$sum / [llength $flops]}] $flops]
    }

    set total 0
    set count_all 0
    dict for {inst entry} $leaves {
      lassign $entry input count mean
      set total [expr {$total + $count * $mean}]
      incr count_all $count
    }
    set target [expr {$total / $count_all}]
    set moved 0
    set leaf_buffers 0
    set db [ord::get_db]
    # each delay buffer is tried in every size of the list, timed, and kept in the size that brings the leaf nearest
    # the target; one that would leave the leaf further off than it was goes out again. A buffer's delay depends on
    # the pin it drives: a fixed step per buffer put a leaf 11 ps early 34 ps late at SS.
    dict for {inst entry} $leaves {
      lassign $entry input count mean flops
      set lead [expr {$target - $mean}]
      if {$lead <= $leaf_balance_tolerance} continue
      lassign [$input getAvgXY] found x y
      set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
      set inserted 0
      while {$lead > $leaf_balance_tolerance && $inserted < $leaf_buffer_limit} {
        set feed [$input getNet]
        insert_buffer -buffer_cell [lindex $leaf_buffer_sizes 0] -load_pins $pin \
          -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkbuf_level -net_name clknet_level
        set buffer NULL
        foreach iterm [[$input getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
          }
        }
        if {$buffer eq "NULL" || [$input getNet] eq $feed} {
          error "route: no delay buffer in front of [$inst getName]"
        }
        set best ""
        foreach size $leaf_buffer_sizes {
          $buffer swapMaster [$db findMaster $size]
          set sum 0
          foreach flop $flops {
            set sum [expr {$sum + [get_property $flop arrival_max_rise]}]
          }
          set left [expr {$target - $sum / [llength $flops]}]
          if {$best eq "" || abs($left) < abs($best_left)} {
            set best $size
            set best_left $left
          }
        }
        if {abs($best_left) >= $lead} {
          # the buffer out again, the leaf on its feed as before
          set inner [$input getNet]
          set outer [[$buffer findITerm A] getNet]
          $input disconnect
          [$buffer findITerm A] disconnect
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $inner
          $input connect $outer
          break
        }
        $buffer swapMaster [$db findMaster $best]
        set lead $best_left
        incr inserted
        incr leaf_buffers
      }
      if {$inserted} {
        incr moved
      }
    }
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf_level* [$inst getName]]} {
        $inst setDoNotTouch 1
      }
    }
    incr added $leaf_buffers
    puts [format "route: %d of %d leaves moved later by %d delay buffers, registers' mean %.1f ps" $moved \
      [dict size $leaves] $leaf_buffers $target]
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
  set buffered [buffered_ports]
  global_route -start_incremental
  # the last few slew and setup misses on the extracted routes, at the slow corner only
  # slew is repaired here only where the level asks for it: at the top it buffered 434 nets within the margin
  # and cost 40 ps of setup once they were routed again.
  if {$corner eq "SS"} {
    if {[info exists route_slew_margin]} {
      repair_design -slew_margin $route_slew_margin
    }
    set setup_margin 5
    if {[info exists repair_setup_margin]} {
      set setup_margin $repair_setup_margin
    }
    repair_timing -setup -setup_margin $setup_margin
  }
  set hold_margin 6
  if {[info exists route_hold_margin]} {
    set hold_margin $route_hold_margin
  }
  repair_timing -hold -hold_margin $hold_margin
  restore_port_buffers $buffered BUFx2_ASAP7_75t_R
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
