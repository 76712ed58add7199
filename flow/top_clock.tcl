# clock trunk of the top
# The tree builder's tree is an H-tree over the whole core whose upper levels cross the spine back and forth. Its
# lower levels, with the clock gates sized and balanced, stay as built: the buffers at clock_cluster_level become
# clusters, and a trunk drawn from the floorplan replaces everything above them. A root buffer at the north pin drives
# a hub at the spine's north edge over the channel between the bank columns, which feeds the west and middle spine
# taps, and a buffer beside the codec's clock pin, which feeds the taps of the channel beside the codec, the column
# above the codec and the memory port column. Each region is delayed to the latest one on its tap's input, so that a
# partition's clock pin can branch from its region's trunk at the point that suits its own insertion delay.

proc place_clock_buffer {name master net_in x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net_out [odb::dbNet_create $block ${name}_out]
  $net_out setSigType CLOCK
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net_out
}

# one trunk wire, with a repeater every clock_trunk_step microns, ending on a buffer
proc route_clock_trunk {name net_in x0 y0 x1 y1} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set repeaters [expr {int($length / ($::clock_trunk_step * $micron))}]
  set net $net_in
  for {set index 1} {$index <= $repeaters} {incr index} {
    set share [expr {double($index) / ($repeaters + 1)}]
    set net [place_clock_buffer ${name}_repeater_$index $::clock_trunk_buffer $net \
      [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
  }
  return [place_clock_buffer $name $::clock_trunk_buffer $net $x1 $y1]
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc rebuild_clock_trunk {clock_port codec_instance} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  # floorplan by query
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::bank_master} {
      dict set banks [$inst getName] [$inst getBBox]
    }
  }
  set codec_inst [$block findInst $codec_instance]
  set codec [$codec_inst getBBox]
  set north_west [dict get $banks [lindex $::banks_north 0]]
  set north_east [dict get $banks [lindex $::banks_north 1]]
  set hub_x [expr {([$north_west xMax] + [$north_east xMin]) / 2}]
  set hub_y [expr {[$north_west yMin] - 2 * $micron}]
  set bank_columns_east [$north_east xMax]
  set codec_left [$codec xMin]
  set codec_top [$codec yMax]

  # clusters: the tree builder's buffers at the cluster level, found from the clock port down
  set clock_net [[$block findBTerm $clock_port] getNet]
  set nets [list $clock_net]
  for {set level 0} {$level <= $::clock_cluster_level} {incr level} {
    set clusters {}
    set next {}
    foreach net $nets {
      foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        if {$level < $::clock_cluster_level && [string match clkbuf_* [$inst getName]]} {
          lappend next [output_net $inst]
        } else {
          lappend clusters $inst
        }
      }
    }
    set nets $next
  }

  # regions of the clusters
  foreach region {west middle codec_side north_east east} {
    dict set members $region {}
  }
  foreach inst $clusters {
    lassign [$inst getLocation] x y
    if {$x < $hub_x} {
      set region west
    } elseif {$x < $bank_columns_east} {
      set region middle
    } elseif {$x < $codec_left} {
      set region codec_side
    } elseif {$y >= $codec_top} {
      set region north_east
    } else {
      set region east
    }
    dict lappend members $region $inst
  }

  # old upper levels off
  foreach inst $clusters {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set input $iterm
        }
      }
    }
    dict set cluster_inputs [$inst getName] $input
    $input disconnect
  }
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} continue
      set net [output_net $inst]
      if {$net ne "NULL" && [llength [clock_loads $net]]} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set changed 1
    }
  }

  # trunk
  set bterm [$block findBTerm $clock_port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set root_y [expr {[[$block getCoreArea] yMax] - 2 * $micron}]
  set root_net [place_clock_buffer clktrunk_root $::clock_trunk_buffer $clock_net $root_x $root_y]
  set hub_net [route_clock_trunk clktrunk_hub $root_net $root_x $root_y $hub_x $hub_y]
  set codec_pin [$codec_inst findITerm $clock_port]
  lassign [$codec_pin getAvgXY] found pin_x codec_pin_y
  set codec_x [expr {$codec_left - 6 * $micron}]
  set codec_net [route_clock_trunk clktrunk_codec $root_net $root_x $root_y $codec_x $codec_pin_y]

  # one tap a region at its clusters' centre
  set taps {}
  dict for {region insts} $members {
    if {![llength $insts]} continue
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $insts]}]
    set y [expr {$sum_y / [llength $insts]}]
    if {$region in {west middle}} {
      set tap_net [route_clock_trunk clktrunk_tap_$region $hub_net $hub_x $hub_y $x $y]
    } else {
      set tap_net [route_clock_trunk clktrunk_tap_$region $codec_net $codec_x $codec_pin_y $x $y]
    }
    foreach inst $insts {
      [dict get $cluster_inputs [$inst getName]] connect $tap_net
    }
    dict set taps $region $tap_net
    puts [format "clock trunk: %d clusters in region %s" [llength $insts] $region]
  }
  puts "clock trunk: $removed buffers of the upper levels removed"
  return $taps
}

# mean arrival at the register clock pins below each tap, midway between early and late as the port budgets take it
proc region_arrivals {taps} {
  set means {}
  dict for {region net} $taps {
    set nets [list $net]
    set sum 0.0
    set count 0
    while {[llength $nets]} {
      set next [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [clock_loads $next] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
          set out [output_net $inst]
          if {$out ne "NULL"} {
            lappend nets $out
          }
        } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
          set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
          set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
          incr count
        }
      }
    }
    dict set means $region [expr {$count ? $sum / $count : 0.0}]
  }
  return $means
}

# delay buffers ahead of the earlier taps, one at a time and measured, until every region is within half a buffer's
# delay of the latest one
proc level_clock_regions {taps} {
  estimate_parasitics -placement
  set means [region_arrivals $taps]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  dict for {region net} $taps {
    set tap_inst [[$net getFirstOutput] getInst]
    lassign [[$tap_inst findITerm A] getAvgXY] found x y
    set count 0
    set step $::clock_delay_step
    while {[dict get $means $region] + $step / 2 < $latest} {
      set input [$tap_inst findITerm A]
      set feed [$input getNet]
      $input disconnect
      set delay_net [place_clock_buffer clktrunk_delay_${region}_$count $::clock_delay_buffer $feed $x $y]
      $input connect $delay_net
      incr count
      set before [dict get $means $region]
      estimate_parasitics -placement
      set means [region_arrivals $taps]
      set step [expr {[dict get $means $region] - $before}]
    }
    puts [format "clock trunk: region %s at %.1f ps after %d delay buffers, latest %.1f ps" $region \
      [dict get $means $region] $count $latest]
  }
}

