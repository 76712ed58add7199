set stage_in $::env(ABSTRACT_STAGE)
set routed [expr {$stage_in eq "6_final"}]
set sdc_later 1
source [file dirname [info script]]/open.tcl

# a routed partition is timed with its built tree and extracted wires, a placed one with ideal clocks
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $results/6_final.spef
} else {
  estimate_parasitics -placement
}

# the LEF comes from the slow corner's session, the timing views from one session a corner
if {$corner eq "SS"} {
  # closed layers
  # the abstract of a placed partition stands for the routed one, so every layer that the partition routes on is closed
  # over the whole outline. The band along the spine edge stays open on its layer for the top's buses. The top has no
  # band, and its mesh above the signal layers is closed up to its supply pins.
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set band_layer ""
  if {[info exists spine_band_layer]} {
    set band_layer [$tech findLayer $spine_band_layer]
  }
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $band_layer} {
      lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbObstruction_destroy $obstruction
  }
  if {$band_layer ne "" && [llength $bands] != 1} {
    error "abstract: [llength $bands] obstructions on $spine_band_layer, expected the band alone"
  }

  set top_level [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {$type eq "IMPLANT" || ($type eq "ROUTING" && [$layer getRoutingLevel] <= $top_level && $layer ne $band_layer)} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }

  # the band layer closed around the band
  if {$band_layer ne ""} {
    lassign [lindex $bands 0] band_left band_bottom band_right band_top
    set open {}
    lappend open [list [$die xMin] [$die yMin] [$die xMax] $band_bottom]
    lappend open [list [$die xMin] $band_top [$die xMax] [$die yMax]]
    lappend open [list [$die xMin] $band_bottom $band_left $band_top]
    lappend open [list $band_right $band_bottom [$die xMax] $band_top]
    foreach box $open {
      lassign $box left bottom right top
      if {$right > $left && $top > $bottom} {
        odb::dbObstruction_create $block $band_layer $left $bottom $right $top
      }
    }
  }
  write_abstract_lef $results/$level.lef
}

# timing view of this corner
set view ${level}_[string tolower $corner]
write_timing_model -library_name $view -cell_name $level $results/$view.lib
puts "abstract: $results/$view.lib"
