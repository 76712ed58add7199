# pins of the line buses stand under their register file, bit by bit (write, fill, eviction, forwarding), the masks and
# the control under the byte-valid file, the clock at the middle of the edge and the scan pins at their chain's stripe.
proc port_bits {pattern} {
  lsort -dictionary [lmap bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set name
  }]
}

proc lane {buses first last} {
  set pins {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    foreach bus $buses {
      lappend pins "$bus\[$bit\]"
    }
  }
  return $pins
}

set lane_bits [expr {[llength [port_bits [lindex $line_buses 0]*]] / [llength $lines]}]
set left {}
set right {}
for {set ram 0} {$ram < [llength $lines]} {incr ram} {
  set pins [lane $line_buses [expr {$ram * $lane_bits}] [expr {($ram + 1) * $lane_bits - 1}]]
  if {$ram < $half} {
    lappend left {*}$pins
  } else {
    lappend right {*}$pins
  }
}

set placed [list $clock_port]
foreach bus [concat $line_buses $mask_buses scan_in scan_out] {
  lappend placed {*}[port_bits $bus*]
}
set control [lmap bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $placed || [$bterm getSigType] in {POWER GROUND}} continue
  set name
}]
set control [lsort -dictionary $control]
set split [expr {[llength $control] / 2}]
lappend left {*}[lane $mask_buses 0 [expr {$lane_bits / 2 - 1}]] {*}[lrange $control 0 $split-1]
set right [concat [lrange $control $split end] [lane $mask_buses [expr {$lane_bits / 2}] [expr {$lane_bits - 1}]] $right]

# scan pins at the middle of each chain's stripe
set all [concat $left [list $clock_port] $right]
set total [expr {[llength $all] + 2 * $scan_chains}]
for {set chain [expr {$scan_chains - 1}]} {$chain >= 0} {incr chain -1} {
  set at [expr {int($total * ($chain + 0.5) / $scan_chains) - 2 * $chain}]
  set all [linsert $all $at "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set middle_index [lsearch -exact $all $clock_port]
set left [lrange $all 0 $middle_index-1]
set right [lrange $all $middle_index+1 end]

# evenly along the edge, each pin on the layer whose free track lies nearest, two tracks from the last pin of that layer
suppress_message PPL 70
set die [$block getDieArea]
set edge_y [ord::dbu_to_microns [expr {$pin_edge eq "bottom" ? [$die yMin] : [$die yMax]}]]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set edge_left [expr {[ord::dbu_to_microns [$die xMin]] + 1.0}]
set edge_right [expr {[ord::dbu_to_microns [$die xMax]] - 1.0}]
set clock_gap 0.5
set wanted {}
set step [expr {($middle - $clock_gap - $edge_left) / [llength $left]}]
for {set index 0} {$index < [llength $left]} {incr index} {
  lappend wanted [lindex $left $index] [expr {$edge_left + ($index + 0.5) * $step}]
}
lappend wanted $clock_port $middle
set step [expr {($edge_right - $middle - $clock_gap) / [llength $right]}]
for {set index 0} {$index < [llength $right]} {incr index} {
  lappend wanted [lindex $right $index] [expr {$middle + $clock_gap + ($index + 0.5) * $step}]
}

set origin {}
set pitch {}
set last {}
foreach layer $pin_layers {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternX 0] start count spacing
  dict set origin $layer [ord::dbu_to_microns $start]
  dict set pitch $layer [ord::dbu_to_microns $spacing]
  dict set last $layer -1e9
}
proc next_track {origin pitch least} {
  expr {$origin + ceil(($least - $origin) / $pitch - 1e-6) * $pitch}
}
foreach {port x} $wanted {
  set best ""
  foreach layer $pin_layers {
    if {$port eq $clock_port && $layer ne [lindex $pin_layers end]} continue
    set least [expr {max($x - 0.2, [dict get $last $layer] + 2 * [dict get $pitch $layer])}]
    set track [next_track [dict get $origin $layer] [dict get $pitch $layer] $least]
    if {$best eq "" || abs($track - $x) < abs($at - $x)} {
      set best $layer
      set at $track
    }
  }
  place_pin -pin_name $port -layer $best -location [list $at $edge_y] -force_to_die_boundary
  dict set last $best $at
}
puts "pins: [llength $left] left and [llength $right] right of $clock_port"
