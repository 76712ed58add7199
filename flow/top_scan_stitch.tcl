set stage_in 3_1_global_place
source [file dirname [info script]]/open.tcl

# the top's own chains only: the partitions stitch theirs, and the top joins their scan ports straight to its own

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
foreach clock [dict keys $flops] {
  if {$clock ni [list $clock_port $fabric_clock_port]} {
    error "scan stitch: [llength [dict get $flops $clock]] scan flops on '$clock'"
  }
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

# the top's own scan ports, those that nothing loads yet; the last ones go to the fabric clock
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && ([$bterm getNet] eq "NULL"
      || ![llength [[$bterm getNet] getITerms]])} {
    lappend ports $index
  }
}
set ports [lsort -integer $ports]
set scan_chains_core [expr {[llength $ports] - $scan_chains_fabric}]
if {$scan_chains_core < 1} {
  error "scan stitch: [llength $ports] free scan ports"
}

# stripes by x, each chain up its left half and down its right half; the core clock's chains come first, west to east,
# then the fabric clock's
set chains {}
foreach clock [list $clock_port $fabric_clock_port] count [list $scan_chains_core $scan_chains_fabric] {
  set insts [lsort -command by_x [dict get $flops $clock]]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * [llength $insts] / $count}]
    set last [expr {($stripe + 1) * [llength $insts] / $count - 1}]
    set part [lrange $insts $first $last]
    set middle [expr {[llength $part] / 2}]
    set up [lsort -command by_y [lrange $part 0 $middle-1]]
    set down [lsort -decreasing -command by_y [lrange $part $middle end]]
    lappend chains [list $clock [concat $up $down]]
  }
}

# a chain never ends on the first stage of a synchronizer: the last flop that is none goes to the end instead
set chains [lmap entry $chains {
  lassign $entry clock chain
  set index [expr {[llength $chain] - 1}]
  while {$index > 0 && [string match $scan_sync_pattern [[lindex $chain $index] getName]]} {
    incr index -1
  }
  set tail [lindex $chain $index]
  list $clock [concat [lreplace $chain $index $index] [list $tail]]
}]

# wiring: scan_in to SI, QN to the next SI, the last QN to scan_out
set report [open $results/scan_chains.txt w]
foreach entry $chains index $ports {
  lassign $entry clock chain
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
  puts $report "chain $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
}
close $report
puts "scan stitch: [llength $chains] chains, [join [lmap entry $chains {llength [lindex $entry 1]}] { }] flops"

save_stage 3_2_scan_stitch
