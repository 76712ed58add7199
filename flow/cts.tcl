# pass and its input
set pass $::env(CTS_PASS)
set stage_in [dict get {tree 3_3_place hold 4_1_cts_tree report 4_1_cts} $pass]
set sdc_later 1
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/partitions.tcl
source [file dirname [info script]]/port_buffers.tcl

# clock wires on M5, not the platform's average layer
set_wire_rc -clock -layer M5
set cells_in [llength [$block getInsts]]

if {$pass eq "tree"} {
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement

  # register files off the clock
  # the tree builder would give the SRAMs a macro tree of their own, clocked apart from the flops. Each SRAM clock
  # pin sits behind its own clock gate, so the gate's clock pin is the sink that leaves the net here; the net from
  # the gate to the macro pin stays intact. Once the tree stands, the gate is fed from the level that brings the
  # macro pin, not the gate, closest to the registers' mean arrival. A macro pin on the clock without a gate
  # leaves the net itself.
  # partitions off the clock too
  # at the top a partition's clock pin is fed, once the tree stands, from the point of the tree that brings its
  # registers closest to the top's own, given the partition's own insertion delay from its final report.
  set partition_latency [partition_latencies]
  set macro_clocks {}
  set gated_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $partition_latency [$master getName]]} {
        if {$pin ne $clock_port} continue
      } elseif {[[$iterm getMTerm] getSigType] ne "CLOCK" && $pin ni {rclk wclk clk}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set gate ""
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          set gate [$driver getInst]
        }
      }
      if {$gate ne ""} {
        set sink [$gate findITerm CLK]
        if {[$sink getNet] eq "NULL" || [dict exists $gated_pins $sink]} {
          error "cts: clock gate [$gate getName] of [$inst getName]/$pin has no clock or serves another macro pin"
        }
        dict set macro_clocks $sink [[$sink getNet] getName]
        dict set gated_pins $sink $iterm
        $sink disconnect
      } else {
        dict set macro_clocks $iterm [$net getName]
        $iterm disconnect
      }
    }
  }
  puts "cts: [dict size $macro_clocks] macro and partition clock sinks taken off the clock,\
    [dict size $gated_pins] of them clock gates of macro pins"

  set tree_options {}
  if {[info exists ::env(CTS_OPTIONS)]} {
    set tree_options $::env(CTS_OPTIONS)
  }
  set clock_root_buffer BUFx12_ASAP7_75t_R
  set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options

  # register files onto the nearest leaf
  # only leaves that the tree's buffers drive from the file's own clock net qualify: a clock gate's output would
  # change the function.
  set leaf_nets {}
  foreach root [lsort -unique [dict values $macro_clocks]] {
    set nets [list [$block findNet $root]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend nets [$out getNet]
            }
          }
        } elseif {[string match DFF* $master] || [string match SDF* $master]} {
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
              dict set leaf_nets $root [$net getName] $driver
            }
          }
        }
      }
    }
  }
  # each file gets a driver of its own at its clock pins, fed from the level of the tree, along the way to the
  # nearest leaf driver, that brings the file's pins closest to the registers' mean arrival, less the level's
  # file_clock_lead. Two pins load 50 fF, which slowed a shared leaf by 200 ps at SS. Behind a gate the file's
  # driver clocks the file's two gates, which stand beside the pins. A gate of the x1 size drives a 25 fF pin with
  # over 300 ps of slew at SS, so these gates become the x8 size of the same family, which needs no buffer after it.
  set ::clock_tree_built 1
  set target [mean_clock_arrival clk]
  set file_buffer [[ord::get_db] findMaster $clock_root_buffer]
  set file_nets {}
  set file_feeds {}
  set gated_files {}
  set gated_pin_list {}
  set strong_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
  if {![info exists file_clock_lead]} {
    set file_clock_lead 0
  }
  dict for {iterm root} $macro_clocks {
    set gated [dict exists $gated_pins $iterm]
    set pin_iterm [expr {$gated ? [dict get $gated_pins $iterm] : $iterm}]
    set inst [$pin_iterm getInst]
    lassign [$pin_iterm getAvgXY] found x y

    if {$gated} {
      set gate [$iterm getInst]
      $gate swapMaster $strong_gate
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
    }
    if {$gated} {
      dict lappend gated_pin_list $root $pin_iterm
    }
    if {[dict exists $file_nets [$inst getName]]} {
      $iterm connect [dict get $file_nets [$inst getName]]
      continue
    }

    set best ""
    set best_distance 0
    dict for {name driver} [dict get $leaf_nets $root] {
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    set feeds {}
    set driver $best
    while {$driver ne "NULL"} {
      set feed NULL
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set feed [$input getNet]
        }
      }
      if {$feed eq "NULL"} break
      lappend feeds $feed
      set driver NULL
      foreach other [$feed getITerms] {
        if {[$other isOutputSignal] && [string match BUF* [[[$other getInst] getMaster] getName]]} {
          set driver $other
        }
      }
    }

    set index [dict size $file_nets]
    set buffer [odb::dbInst_create $block $file_buffer clkbuf_file_$index]
    set net [odb::dbNet_create $block clknet_file_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set file_nets [$inst getName] $net
    if {$gated} {
      dict lappend gated_files $root [list $buffer $pin_iterm $feeds]
    } else {
      dict set file_feeds $buffer [list $pin_iterm $feeds]
    }
  }

  # one trunk for the gated files of a clock
  # the files' drivers hang on a buffer of their own, which stands at the driver of the chosen level, so the
  # register tree carries one more pin there and none of the wire to the files. Hung on the tree's nets one by
  # one, the drivers made those nets up to 70 ps slower and spread the registers over 74 ps.
  dict for {root files} $gated_files {
    set trunk [odb::dbInst_create $block $file_buffer clkbuf_files_[dict size $file_feeds]]
    set net [odb::dbNet_create $block clknet_files_[dict size $file_feeds]]
    $net setSigType CLOCK
    [$trunk findITerm Y] connect $net
    $trunk setPlacementStatus PLACED
    foreach file $files {
      lassign $file buffer pin_iterm feeds
      [$buffer findITerm A] connect $net
    }
    dict set file_feeds $trunk [list [dict get $gated_pin_list $root] [lindex $files 0 2]]
  }
  detailed_placement

  # feed of each driver or trunk by the mean arrival at its macro pins
  # a trunk moves to the driver of each level that it tries, and is made legal with the rest afterwards.
  dict for {buffer entry} $file_feeds {
    lassign $entry iterms feeds
    set trunk [string match clkbuf_files_* [$buffer getName]]
    set pins {}
    foreach iterm $iterms {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set inside 0
    set master [[[[lindex $iterms 0] getInst] getMaster] getName]
    if {[dict exists $partition_latency $master]} {
      set inside [dict get $partition_latency $master]
    }
    set chosen ""
    set chosen_gap 0
    foreach feed $feeds {
      [$buffer findITerm A] connect $feed
      if {$trunk} {
        foreach driver [$feed getITerms] {
          if {[$driver isOutputSignal]} {
            lassign [$driver getAvgXY] found x y
            $buffer setLocation $x $y
          }
        }
      }
      estimate_parasitics -placement
      set sum 0
      foreach pin $pins {
        set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
      }
      set aim [expr {$trunk ? $target - $file_clock_lead : $target}]
      set gap [expr {abs($sum / [llength $pins] + $inside - $aim)}]
      puts [format "cts: %s from %s, pins at %.1f ps" [$buffer getName] [$feed getName] [expr {$sum / [llength $pins] + $inside}]]
      if {$chosen eq "" || $gap < $chosen_gap} {
        set chosen $feed
        set chosen_gap $gap
        lassign [$buffer getLocation] chosen_x chosen_y
      }
    }
    [$buffer findITerm A] connect $chosen
    $buffer setLocation $chosen_x $chosen_y
    puts [format "cts: %d pins of %s clocked by %s from %s, %.1f ps off the mean of %.1f ps" [llength $pins] \
      [[[lindex $iterms 0] getInst] getName] [$buffer getName] [$chosen getName] $chosen_gap $target]
  }
  detailed_placement
}

# constraints again, now against the built tree
# the port budgets take the registers' mean arrival, which the SDC reads only once the tree is marked built.
# the parasitics come first, since the SDC takes the mean arrival when it is read
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# hold margin for the flat timing at the top, which read a block's hold a few ps worse than alone
set setup_margin 0
if {[info exists repair_setup_margin]} {
  set setup_margin $repair_setup_margin
}
set hold_margin 6
set buffered [buffered_ports]
if {$pass eq "tree"} {
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  restore_port_buffers $buffered BUFx2_ASAP7_75t_R
  detailed_placement
  check_placement
  estimate_parasitics -placement
  save_stage 4_1_cts_tree
} elseif {$pass eq "hold"} {
  repair_timing -hold -hold_margin $hold_margin
  restore_port_buffers $buffered BUFx2_ASAP7_75t_R
  detailed_placement
  check_placement
  estimate_parasitics -placement
  save_stage 4_1_cts
  write_verilog $results/4_1_cts.v
}

# figures of the pass
set report [open $results/cts_${pass}_$corner.txt w]
puts $report "corner $corner"
puts $report "cells added [expr {[llength [$block getInsts]] - $cells_in}]"
puts $report "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $report "total negative setup slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $report "worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
puts $report "total negative hold slack [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
puts $report "mean register clock arrival [mean_clock_arrival clk] ps"
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_property $pin instance] is_macro]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
puts $report [format "register clock arrival, late, %.1f to %.1f ps at %d pins" [lindex $arrivals 0] [lindex $arrivals end] \
  [llength $arrivals]]
close $report
report_clock_skew >> $results/cts_${pass}_$corner.txt
report_clock_skew -hold >> $results/cts_${pass}_$corner.txt
report_checks -path_delay max -format end -group_path_count 5 >> $results/cts_${pass}_$corner.txt
report_checks -path_delay min -format end -group_path_count 5 >> $results/cts_${pass}_$corner.txt
report_checks -path_delay max -digits 1 >> $results/cts_${pass}_$corner.txt
report_checks -path_delay min -digits 1 >> $results/cts_${pass}_$corner.txt
