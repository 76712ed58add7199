set stage_in $::env(CHECK_STAGE)
set sdc_later 1
source [file dirname [info script]]/open.tcl
set faults {}

# constraints that match nothing
# each query of the constraints is watched while they are read, and every pattern in it that finds nothing is a fault.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query ::watched_$query
  proc $query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {![llength [::watched_QUERY -quiet {*}$options $pattern]]} {
        lappend ::unmatched "QUERY $pattern"
      }
    }
    return [::watched_QUERY {*}$args]
  }]
}
read_sdc $::env(SDC_FILE)
foreach query $queries {
  rename $query {}
  rename ::watched_$query $query
}
foreach query $unmatched {
  lappend faults "constraint matches nothing: $query"
}

# unconstrained endpoints and other gaps in the constraints
# a timing model warns that ln_bank and the low bits of ln_block are one net in the top (the bank number is both),
# which is no gap in the constraints
check_setup -verbose > $results/check_setup.txt
set file [open $results/check_setup.txt]
set gaps [string trim [join [lsearch -all -inline -not [split [read $file] \n] {*STA-3792*}] \n]]
close $file
if {$gaps ne ""} {
  lappend faults "check_setup: [lindex [split $gaps \n] 0] (see check_setup.txt)"
}

# macros: inside the core, on the grid, apart, fixed
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
}

# partitions: orientation, pin edges toward the spine, channels
proc box_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    lappend ::faults "partition $name is missing"
    return {0 0 0 0}
  }
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}
foreach name $banks_north {
  if {[[$block findInst $name] getOrient] ne "R0"} {
    lappend faults "bank $name above the spine is [[$block findInst $name] getOrient], not R0"
  }
}
foreach name $banks_south {
  if {[[$block findInst $name] getOrient] ne "MX"} {
    lappend faults "bank $name below the spine is [[$block findInst $name] getOrient], not MX"
  }
}
if {[[$block findInst $codec_instance] getOrient] ne "R0"} {
  lappend faults "codec $codec_instance is [[$block findInst $codec_instance] getOrient], not R0"
}
set spine_bottom [lindex [box_of [lindex $banks_south 0]] 3]
set spine_top [lindex [box_of [lindex $banks_north 0]] 1]
foreach north $banks_north south $banks_south {
  if {[lindex [box_of $north] 1] != $spine_top || [lindex [box_of $south] 3] != $spine_bottom} {
    lappend faults "banks $north and $south do not line the spine"
  }
}
if {abs($spine_top - $spine_bottom - $spine_height) > 1.0} {
  lappend faults [format "spine %.2f um tall, planned %.2f" [expr {$spine_top - $spine_bottom}] $spine_height]
}
set gaps {}
foreach row [list $banks_north $banks_south] {
  lappend gaps [list [lindex $row 0] [lindex $row 1] \
    [expr {[lindex [box_of [lindex $row 1]] 0] - [lindex [box_of [lindex $row 0]] 2]}]]
  lappend gaps [list [lindex $row 1] $codec_instance \
    [expr {[lindex [box_of $codec_instance] 0] - [lindex [box_of [lindex $row 1]] 2]}]]
}
foreach gap $gaps {
  lassign $gap west east width
  if {$width > $partition_channel || $width < 0} {
    lappend faults [format "channel between %s and %s is %.2f um" $west $east $width]
  }
}
lassign [box_of $codec_instance] codec_left codec_bottom codec_right codec_top
if {$codec_bottom > $spine_bottom || $codec_top < $spine_top} {
  lappend faults "codec does not close the spine's east end"
}

# pins on their edges and layers
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set edge north
  if {[regexp {^(cw_|cr_|fwd_)} $name]} {
    set edge west
  } elseif {[string match m_axi_* $name]} {
    set edge east
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend faults "port $name has no pin"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      switch $edge {
        west {set on [expr {[$box xMin] == [$die xMin]}]; set layers $pin_layers_horizontal}
        east {set on [expr {[$box xMax] == [$die xMax]}]; set layers $pin_layers_horizontal}
        north {set on [expr {[$box yMax] == [$die yMax]}]; set layers $pin_layers_vertical}
      }
      if {!$on} {
        lappend faults "port $name is not on the $edge edge"
      }
      if {$layer ni $layers} {
        lappend faults "port $name is on $layer"
      }
    }
  }
}

# the clock comes in over the channel between the bank columns
set clock_box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
set clock_x [ord::dbu_to_microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set west_column [box_of [lindex $banks_north 0]]
set east_column [box_of [lindex $banks_north 1]]
if {$clock_x < [lindex $west_column 2] || $clock_x > [lindex $east_column 0]} {
  lappend faults [format "clock pin at x = %.2f um is not over the channel between the bank columns" $clock_x]
}

# routing layers: nothing above M7 but the supply mesh
if {[lindex [split $signal_layers -] end] ne "M7"} {
  lappend faults "signal routing ends on [lindex [split $signal_layers -] end], not M7"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
      lappend faults "net [$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}

# scan chains of the top: from scan_in to scan_out through scan flops of one clock, through buffers only
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
# the next stage of a chain from a net: a scan flop's SI, or the chain's scan_out, searched through the buffers and
# inverters that repair put on the net
proc next_stage {net port} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $cell]} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB)} $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return {}
}
# the top's own chains are those whose scan_in reaches no partition, through buffers or not
proc feeds_partition {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return 1
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]
      && ([$bterm getNet] eq "NULL" || ![feeds_partition [$bterm getNet]])} {
    lappend ports $index
  }
}
set ports [lsort -integer $ports]
set fabric_chains [lrange $ports end-[expr {$scan_chains_fabric - 1}] end]
set chained {}
foreach index $ports {
  set wanted [expr {$index in $fabric_chains ? $fabric_clock_port : $clock_port}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set clocks {}
  set ended 0
  while {$net ne "NULL" && [llength $flops] < 100000} {
    lassign [next_stage $net "scan_out\[$index\]"] kind object
    if {$kind eq "port"} {
      set ended 1
      break
    } elseif {$kind ne "flop" || [dict exists $chained $object]} {
      break
    }
    lappend flops $object
    dict set chained $object 1
    dict set clocks [clock_root [[$object findITerm CLK] getNet]] 1
    set net [[$object findITerm QN] getNet]
  }
  if {!$ended} {
    lappend faults "chain $index does not reach scan_out\[$index\]"
    continue
  }
  if {[dict keys $clocks] ne [list $wanted]} {
    lappend faults "chain $index runs on [dict keys $clocks], not $wanted alone"
  }
  if {[llength $flops] && [string match $scan_sync_pattern [[lindex $flops end] getName]]} {
    lappend faults "chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
  }
}
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained $inst]} {
    incr loose
  }
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend faults "flop [$inst getName] has no scan twin"
  }
}
if {$loose} {
  lappend faults "$loose scan flops in no chain"
}

# supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "power grid $net: $message"
  }
}

# placement
if {[catch {check_placement -verbose -report_file_name $results/check_placement.txt} message]} {
  lappend faults "placement: $message"
}

set report [open $results/check.txt w]
foreach fault $faults {
  puts $report $fault
}
close $report
puts "check of $stage_in: [llength $faults] faults"
foreach fault [lrange $faults 0 19] {
  puts "  $fault"
}
if {[llength $faults]} {
  exit 1
}
