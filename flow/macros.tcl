set stage_in 2_1_floorplan
source [file dirname [info script]]/open.tcl

if {[info exists macro_master]} {
  # register files along the far edge
  # mirrored pairs face each other across one pin channel (pins on the west edge at R0), the byte-valid file sits alone
  # in the middle with its own channel, and the backs abut. What width is left goes to the channels.
  set rams [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    $inst getName
  }]]
  set valid [lsearch -all -inline -glob $rams $valid_ram_pattern]
  set lines [lsearch -all -inline -not -glob $rams $valid_ram_pattern]
  set half [expr {[llength $lines] / 2}]
  set order [concat [lrange $lines 0 $half-1] $valid [lrange $lines $half end]]

  set core [$block getCoreArea]
  set core_left [ord::dbu_to_microns [$core xMin]]
  set core_right [ord::dbu_to_microns [$core xMax]]
  set core_top [ord::dbu_to_microns [$core yMax]]
  set master [[ord::get_db] findMaster $macro_master]
  set ram_width [ord::dbu_to_microns [$master getWidth]]
  set ram_height [ord::dbu_to_microns [$master getHeight]]
  set channels [expr {[llength $lines] / 2 + [llength $valid]}]
  set channel [expr {($core_right - $core_left - [llength $order] * $ram_width) / $channels}]
  set y [expr {$core_top - $ram_height}]

  set x $core_left
  set facing 0
  foreach name $order {
    if {$name in $valid} {
      set x [expr {$x + $channel}]
      set orient R0
    } elseif {$facing == 0} {
      set orient MY
    } else {
      set x [expr {$x + $channel}]
      set orient R0
    }
    # placement snaps the M4 pins onto tracks, which may lift the file past the core
    set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
    set lift 0
    while {1} {
      place_macro -macro_name $name -location [list $x [expr {$y - $lift}]] -orientation $orient
      set inst [$block findInst $name]
      if {[[$inst getBBox] yMax] <= [$core yMax]} break
      $inst setPlacementStatus PLACED
      set lift [expr {$lift + $pitch}]
    }
    $inst setPlacementStatus FIRM
    set x [expr {$x + $ram_width}]
    if {$name ni $valid} {
      set facing [expr {1 - $facing}]
    }
  }
  cut_rows -endcap_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo
  puts "macros: [llength $order] register files, pin channels [format %.2f $channel] um"
}

# band left to the top's buses
# the band lies along the rows, as the M6 straps do, so the straps above and below it keep their full length and the
# M5 straps pass under it.
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer $spine_band_layer]
set band_height [expr {round([$die dy] * $spine_band_share)}]
if {$spine_band_position eq "middle"} {
  set band_bottom [expr {([$die yMin] + [$die yMax] - $band_height) / 2}]
} else {
  set band_bottom [$die yMin]
}
odb::dbObstruction_create $block $layer [$die xMin] $band_bottom [$die xMax] [expr {$band_bottom + $band_height}]

if {[info exists pin_script]} {
  source $flow_dir/$pin_script
} else {
  source $flow_dir/pins.tcl
}
save_stage 2_2_macros
