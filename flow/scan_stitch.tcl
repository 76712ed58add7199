set stage_in 3_1_global_place
source [file dirname [info script]]/open.tcl

# clock of each scan flop, through clock gates and buffers back to its port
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

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}
if {[dict exists $flops ""]} {
  error "scan stitch: [llength [dict get $flops {}]] scan flops with no clock port"
}

# chains shared out among the clocks by their flop counts
set total 0
dict for {clock insts} $flops {
  incr total [llength $insts]
}
set shares {}
set given 0
foreach clock [lsort [dict keys $flops]] {
  set count [expr {max(1, round($scan_chains * [llength [dict get $flops $clock]] / double($total)))}]
  dict set shares $clock $count
  incr given $count
}
if {$given != $scan_chains} {
  error "scan stitch: clocks [dict keys $flops] cannot share $scan_chains chains ($given)"
}

proc x_of {inst} {
  lindex [$inst getLocation] 0
}
proc y_of {inst} {
  lindex [$inst getLocation] 1
}
proc by_x {a b} {
  expr {[x_of $a] - [x_of $b]}
}
proc by_y {a b} {
  expr {[y_of $a] - [y_of $b]}
}

# stripes along the edge of the scan pins, each chain out from that edge along one half of its stripe and back along
# the other
set across by_x
set along by_y
set away -increasing
set back -decreasing
if {[info exists scan_edge] && $scan_edge eq "right"} {
  set across by_y
  set along by_x
  set away -decreasing
  set back -increasing
}
set chains {}
foreach clock [lsort [dict keys $flops]] {
  set insts [lsort -command $across [dict get $flops $clock]]
  set count [dict get $shares $clock]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * [llength $insts] / $count}]
    set last [expr {($stripe + 1) * [llength $insts] / $count - 1}]
    set part [lrange $insts $first $last]
    set middle [expr {[llength $part] / 2}]
    set out [lsort $away -command $along [lrange $part 0 $middle-1]]
    set in [lsort $back -command $along [lrange $part $middle end]]
    lappend chains [concat $out $in]
  }
}

# a chain never ends on the first stage of a synchronizer
# when first stages close a chain, the flop just before them takes the end and they move up one place
if {[info exists scan_sync_pattern]} {
  set chains [lmap chain $chains {
    set last [expr {[llength $chain] - 1}]
    while {$last >= 0 && [string match $scan_sync_pattern [[lindex $chain $last] getName]]} {
      incr last -1
    }
    if {$last < 0} {
      error "scan stitch: a chain of [llength $chain] synchronizer first stages alone"
    }
    concat [lrange $chain 0 $last-1] [lrange $chain $last+1 end] [list [lindex $chain $last]]
  }]
}

# wiring: scan_in to SI, QN to the next SI, the last QN to scan_out
set report [open $results/scan_chains.txt w]
set index 0
foreach chain $chains {
  set from [$block findBTerm "scan_in\[$index\]"]
  set net [$from getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $from connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set to [$block findBTerm "scan_out\[$index\]"]
  set tied [$to getNet]
  $to disconnect
  $to connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  puts $report "chain $index [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  incr index
}
close $report
puts "scan stitch: [llength $chains] chains, [join [lmap chain $chains {llength $chain}] { }] flops"

save_stage 3_2_scan_stitch
