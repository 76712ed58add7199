proc port_bits {pattern} {
  lsort -dictionary [lmap bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set name
  }]
}

proc interleave {buses first last} {
  set pins {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    foreach bus $buses {
      lappend pins "$bus\[$bit\]"
    }
  }
  return $pins
}

proc byte_lanes {first last} {
  set pins {}
  for {set byte $first} {$byte <= $last} {incr byte} {
    lappend pins {*}[interleave {ln_data fill_data} [expr {8 * $byte}] [expr {8 * $byte + 7}]]
    lappend pins {*}[interleave {ln_mask fill_mask} $byte $byte]
  }
  return $pins
}

proc control_of {patterns data} {
  set pins {}
  foreach pattern $patterns {
    foreach name [port_bits $pattern] {
      if {![regexp $data $name]} {
        lappend pins $name
      }
    }
  }
  return $pins
}

# west edge: line and fill pins byte by byte, each line bit beside its fill bit, and the block control about the clock
set bytes [llength [port_bits ln_mask*]]
set spine_control [control_of {ln_* fill_*} {^(ln|fill)_(data|mask)\[}]
set split [expr {[llength $spine_control] / 2}]
set west_below [concat [byte_lanes 0 [expr {$bytes / 2 - 1}]] [lrange $spine_control 0 $split-1]]
set west_above [concat [lrange $spine_control $split end] [byte_lanes [expr {$bytes / 2}] [expr {$bytes - 1}]]]

# east edge: sector pins bit by bit, write beside read, with the code ports and the test controls about the middle
set sector_bits [llength [port_bits wsec_data*]]
set far_control [control_of {wsec_* rsec_* meta_*} {^(wsec|rsec)_data\[}]
set placed [concat $west_below $west_above [list $clock_port] [port_bits wsec_data*] [port_bits rsec_data*] \
  $far_control [port_bits scan_in*] [port_bits scan_out*]]
set test_control [lsort -dictionary [lmap bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $placed || [$bterm getSigType] in {POWER GROUND}} continue
  set name
}]]
set split [expr {[llength $far_control] / 2}]
set east [concat [interleave {wsec_data rsec_data} 0 [expr {$sector_bits / 2 - 1}]] [lrange $far_control 0 $split-1] \
  $test_control [lrange $far_control $split end] \
  [interleave {wsec_data rsec_data} [expr {$sector_bits / 2}] [expr {$sector_bits - 1}]]]

# scan pins at the middle of each chain's stripe, the stripes stacked from the south
set total [expr {[llength $east] + 2 * $scan_chains}]
for {set chain [expr {$scan_chains - 1}]} {$chain >= 0} {incr chain -1} {
  set at [expr {int($total * ($chain + 0.5) / $scan_chains) - 2 * $chain}]
  set east [linsert $east $at "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

# rows closed to pins: the band, and the M6 straps, which run out to both edges a quarter pitch above the core and
# every half pitch after it (power.tcl). Each range holds the track centres too near for a pin of that layer.
proc clearance {layer} {
  set layer [[ord::get_db_tech] findLayer $layer]
  ord::dbu_to_microns [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
}

set closed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  set margin [clearance $layer]
  dict lappend closed $layer [list [expr {[ord::dbu_to_microns [$box yMin]] - $margin}] \
    [expr {[ord::dbu_to_microns [$box yMax]] + $margin}]]
}
set core [$block getCoreArea]
set margin [expr {$strap_m6_width / 2 + [clearance M6]}]
set strap [expr {[ord::dbu_to_microns [$core yMin]] + $strap_m6_pitch / 4}]
while {$strap < [ord::dbu_to_microns [$core yMax]]} {
  dict lappend closed M6 [list [expr {$strap - $margin}] [expr {$strap + $margin}]]
  set strap [expr {$strap + $strap_m6_pitch / 2}]
}

# evenly up an edge, each pin on the layer whose free track lies nearest, two tracks from the last pin of that layer
proc next_track {origin pitch least} {
  expr {$origin + ceil(($least - $origin) / $pitch - 1e-6) * $pitch}
}

proc free_track {layer origin pitch least} {
  set track [next_track $origin $pitch $least]
  if {![dict exists $::closed $layer]} {
    return $track
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach range [dict get $::closed $layer] {
      lassign $range low high
      if {$track > $low && $track < $high} {
        set track [next_track $origin $pitch $high]
        set moved 1
      }
    }
  }
  return $track
}

proc place_column {pins x bottom top layers} {
  set origin {}
  set pitch {}
  set last {}
  foreach layer $layers {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    lassign [$grid getGridPatternY 0] start count spacing
    dict set origin $layer [ord::dbu_to_microns $start]
    dict set pitch $layer [ord::dbu_to_microns $spacing]
    dict set last $layer -1e9
  }
  set step [expr {($top - $bottom) / [llength $pins]}]
  set index 0
  foreach port $pins {
    set y [expr {$bottom + ($index + 0.5) * $step}]
    set best ""
    foreach layer $layers {
      set least [expr {max($y - 0.2, [dict get $last $layer] + 2 * [dict get $pitch $layer])}]
      set track [free_track $layer [dict get $origin $layer] [dict get $pitch $layer] $least]
      if {$track <= $top && ($best eq "" || abs($track - $y) < abs($at - $y))} {
        set best $layer
        set at $track
      }
    }
    if {$best eq ""} {
      error "pins: no track left for $port at x $x"
    }
    place_pin -pin_name $port -layer $best -location [list $x $at] -force_to_die_boundary
    dict set last $best $at
    incr index
  }
}

suppress_message PPL 70
set die [$block getDieArea]
set west_x [ord::dbu_to_microns [$die xMin]]
set east_x [ord::dbu_to_microns [$die xMax]]
set edge_bottom [expr {[ord::dbu_to_microns [$die yMin]] + 1.0}]
set edge_top [expr {[ord::dbu_to_microns [$die yMax]] - 1.0}]
set middle [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set clock_gap 0.5

place_column $west_below $west_x $edge_bottom [expr {$middle - $clock_gap}] $pin_layers
place_column [list $clock_port] $west_x [expr {$middle - $clock_gap}] [expr {$middle + $clock_gap}] $pin_layers
place_column $west_above $west_x [expr {$middle + $clock_gap}] $edge_top $pin_layers
place_column $east $east_x $edge_bottom $edge_top $pin_layers
puts "pins: [llength $west_below] below and [llength $west_above] above $clock_port on the west edge,\
  [llength $east] on the east edge"
