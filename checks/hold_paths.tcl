set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set reports $::env(REPORT_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
file mkdir $reports

foreach file [list $results/6_final.odb $results/6_final.spef] {
  if {![file exists $file]} {
    error "hold paths: missing $file"
  }
}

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
read_db $results/6_final.odb
read_spef $results/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# worst paths in full
report_checks -path_delay min -group_path_count 12 -endpoint_path_count 1 -format full_clock_expanded -digits 1 \
  > $reports/worst_hold.txt
set partitions [get_cells -quiet -filter "ref_name =~ cwa_*"]
foreach cell $partitions {
  set name [get_full_name $cell]
  report_checks -path_delay min -from [get_pins $name/*] -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $reports/hold_from_$name.txt
}
report_checks -path_delay min -from [all_inputs] -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $reports/hold_from_inputs.txt

# clock pin of a path's start or end: the register's own, a partition's clock pin, none for a port
proc clock_pin {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return ""
  }
  set inst [get_property $pin instance]
  if {[string match cwa_* [get_property $inst ref_name]]} {
    return [get_pins [get_full_name $inst]/clk]
  }
  return [lindex [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] 0]
}

# worst hold path of every endpoint, its hold buffers' delay and the clock arrivals at both ends
set slack_max 1000
if {[info exists ::env(SLACK_MAX)]} {
  set slack_max $::env(SLACK_MAX)
}
set table [open $reports/hold_paths.tsv w]
puts $table [join {start end slack hold_delay hold_buffers launch_clock_pin launch_arrival_min capture_clock_pin
  capture_arrival_max} "\t"]
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max]
foreach path $paths {
  set previous ""
  set delay 0.0
  set buffers 0
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    if {[regexp {^hold[0-9]+/Y$} [get_full_name [get_property $point pin]]] && $previous ne ""} {
      set delay [expr {$delay + $arrival - $previous}]
      incr buffers
    }
    set previous $arrival
  }
  set row [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property $path slack] $delay $buffers]
  set launch [clock_pin [get_property $path startpoint]]
  set capture [clock_pin [get_property $path endpoint]]
  foreach {pin side} [list $launch min $capture max] {
    if {$pin eq ""} {
      lappend row "" ""
    } else {
      lappend row [get_full_name $pin] [get_property $pin arrival_${side}_rise]
    }
  }
  puts $table [join $row "\t"]
}
close $table
puts "hold paths: [llength $paths] endpoints with a hold slack below $slack_max ps"
foreach cell $partitions {
  set pin [get_pins [get_full_name $cell]/clk]
  puts [format "hold paths: %s clock arrival %.1f early, %.1f late" [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
