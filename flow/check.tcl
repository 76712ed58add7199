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
check_setup -verbose > $results/check_setup.txt
set file [open $results/check_setup.txt]
set gaps [string trim [read $file]]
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
