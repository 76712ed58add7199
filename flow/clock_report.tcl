set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set stage 6_final
if {[info exists ::env(CLOCK_STAGE)]} {
  set stage $::env(CLOCK_STAGE)
}
set spef_file $results/$stage.spef
if {[info exists ::env(SPEF_FILE)]} {
  set spef_file $::env(SPEF_FILE)
}

set report_file $results/checks/clock_$corner.txt
if {[info exists ::env(REPORT_FILE)]} {
  set report_file $::env(REPORT_FILE)
}
file mkdir [file dirname $report_file]
file delete $report_file

# one corner, with the partitions by their timing views at the top
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
}
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {[info exists ::env(PARTITION_LIBS)]} {
  foreach view $::env(PARTITION_LIBS) {
    read_liberty $view
  }
}

foreach file [list $results/$stage.odb $spef_file] {
  if {![file exists $file]} {
    error "clock report: missing $file"
  }
}
read_db $results/$stage.odb
read_spef $spef_file

# the port budgets refer to the registers' mean arrival once the tree is built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# sink groups
# test and reset controls reach every flop's scan enable or reset, so they mark no port register.
set control_ports {scan_en test_mode rst_n hresetn}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $control_ports || $name in $clock_ports || [string match scan_in* $name]} continue
  lappend inputs $port
}
set outputs {}
foreach port [all_outputs] {
  if {[string match scan_out* [get_full_name $port]]} continue
  lappend outputs $port
}

# core clock registers only, since the fabric clock's few registers near hclk are not balanced against them
set registers {}
set core_sinks {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {![get_property [get_property $pin instance] is_macro]} {
    lappend registers $pin
    dict set core_sinks [get_full_name $pin] $pin
  }
}

proc register_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    set inst [get_property $pin instance]
    if {$inst eq "" || [get_property $inst is_macro]} continue
    foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] {
      if {[dict exists $::core_sinks [get_full_name $clock_pin]]} {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  dict values $found
}

set groups [list registers $registers]
lappend groups "input port registers" [register_clock_pins [get_fanout -flat -endpoints_only -from $inputs]]
lappend groups "output port registers" [register_clock_pins [get_fanin -flat -startpoints_only -to $outputs]]

# partition clock pins and the top registers that face the partitions' pins
set partitions [get_cells -quiet -filter "ref_name =~ cwa_*"]
if {[llength $partitions]} {
  set partition_clocks {}
  set partition_inputs {}
  set partition_outputs {}
  foreach cell $partitions {
    foreach pin [get_pins -of_objects $cell] {
      set port [get_property $pin name]
      if {$port in $clock_ports} {
        lappend partition_clocks $pin
      } elseif {$port in $control_ports || [string match scan_* $port]} {
        continue
      } elseif {[get_property $pin direction] eq "input"} {
        lappend partition_inputs $pin
      } else {
        lappend partition_outputs $pin
      }
    }
  }
  lappend groups "partition clock pins" $partition_clocks
  lappend groups "registers feeding partitions" [register_clock_pins [get_fanin -flat -startpoints_only -to $partition_inputs]]
  lappend groups "registers fed by partitions" [register_clock_pins [get_fanout -flat -endpoints_only -from $partition_outputs]]
}
set macro_pins {}
foreach cell [get_cells -quiet -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin name] in {clk rclk wclk}} {
      lappend macro_pins $pin
    }
  }
}
if {[llength $macro_pins]} {
  lappend groups "SRAM clock pins" $macro_pins
}

# latency and skew of each group
set report [open $report_file w]
puts $report "level $level, corner $corner, $stage with [file tail $spef_file], clock clk"
puts $report [format "%-30s %6s %10s %10s %10s %10s" group sinks "min ps" "mean ps" "max ps" "skew ps"]
set missing 0
foreach {group pins} $groups {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals] || [llength $arrivals] != [llength $pins]} {
    puts $report [format "%-30s %6d missing arrivals at %d of them" $group [llength $pins] \
      [expr {[llength $pins] - [llength $arrivals]}]]
    set missing 1
    continue
  }
  set arrivals [lsort -real $arrivals]
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "%-30s %6d %10.1f %10.1f %10.1f %10.1f" $group [llength $arrivals] $low $mean $high \
    [expr {$high - $low}]]
}
puts $report "latency is the late rising clock arrival at each sink, skew the spread over the group"
close $report
report_clock_skew -digits 1 >> $report_file
report_clock_skew -hold -digits 1 >> $report_file

if {$missing} {
  error "clock report: a group has no figure, see $report_file"
}
