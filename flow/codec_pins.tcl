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

# evenly up an edge, each pin on the layer whose free track lies nearest, two tracks from the last pin of that layer
proc next_track {origin pitch least} {
  expr {$origin + ceil(($least - $origin) / $pitch - 1e-6) * $pitch}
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
      set track [next_track [dict get $origin $layer] [dict get $pitch $layer] $least]
      if {$best eq "" || abs($track - $y) < abs($at - $y)} {
        set best $layer
        set at $track
      }
    }
    if {$at > $top} {
      error "pins: no track left for $port at x $x"
    }
    place_pin -pin_name $port -layer $best -location [list $x $at] -force_to_die_boundary
    dict set last $best $at
    incr index
  }
}

# pins on the spine edge stay off the band's layer, whose keep-out reaches the edge
suppress_message PPL 70
set die [$block getDieArea]
set west_x [ord::dbu_to_microns [$die xMin]]
set east_x [ord::dbu_to_microns [$die xMax]]
set edge_bottom [expr {[ord::dbu_to_microns [$die yMin]] + 1.0}]
set edge_top [expr {[ord::dbu_to_microns [$die yMax]] - 1.0}]
set middle [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set clock_gap 0.5
set spine_layers [lsearch -all -inline -not -exact $pin_layers $spine_band_layer]

place_column $west_below $west_x $edge_bottom [expr {$middle - $clock_gap}] $spine_layers
place_column [list $clock_port] $west_x [expr {$middle - $clock_gap}] [expr {$middle + $clock_gap}] $spine_layers
place_column $west_above $west_x [expr {$middle + $clock_gap}] $edge_top $spine_layers
place_column $east $east_x $edge_bottom $edge_top $pin_layers
puts "pins: [llength $west_below] below and [llength $west_above] above $clock_port on the west edge,\
  [llength $east] on the east edge"
