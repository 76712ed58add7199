set stage_in 2_1_floorplan
source [file dirname [info script]]/open.tcl

proc instances_of {master} {
  lsort -dictionary [lmap inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    $inst getName
  }]
}

# placement snaps a macro's pins onto the tracks, which may push it out of the core: it then steps back by the pitch
# of its pin layers until it fits.
proc place_inside {name x y orient} {
  set core [$::block getCoreArea]
  set step 0.192
  for {set tries 0} {$tries < 8} {incr tries} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set inst [$::block findInst $name]
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    if {[$box xMax] > [$core xMax]} {
      set x [expr {$x - $step}]
    } elseif {[$box yMax] > [$core yMax]} {
      set y [expr {$y - $step}]
    } elseif {[$box xMin] < [$core xMin]} {
      set x [expr {$x + $step}]
    } elseif {[$box yMin] < [$core yMin]} {
      set y [expr {$y + $step}]
    } else {
      $inst setPlacementStatus FIRM
      return $inst
    }
  }
  error "macros: $name does not fit in the core"
}

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set codec [[ord::get_db] findMaster $codec_master]
set codec_height [ord::dbu_to_microns [$codec getHeight]]

# banks
# columns west to east, each bank's pin edge facing the spine
set banks [instances_of $bank_master]
if {[lsort [concat $banks_north $banks_south]] ne [lsort $banks]} {
  error "macros: banks [join $banks] do not match the settings"
}
set column_x [list $core_left [expr {$core_left + $bank_width + $partition_channel}]]
# snapping the pins to their tracks can widen a channel past its limit, so the second column steps west by the
# pins' common pitch (0.144 um on M3 and M5) until it fits
foreach name $banks_north x $column_x {
  place_inside $name $x [expr {$core_top - $bank_height}] R0
}
foreach name $banks_south x $column_x {
  place_inside $name $x $core_bottom MX
}
foreach west [list [lindex $banks_north 0] [lindex $banks_south 0]] east [list [lindex $banks_north 1] [lindex $banks_south 1]] {
  set x [lindex $column_x 1]
  set y [ord::dbu_to_microns [[[$block findInst $east] getBBox] yMin]]
  set orient [[$block findInst $east] getOrient]
  while {[ord::dbu_to_microns [expr {[[[$block findInst $east] getBBox] xMin] - [[[$block findInst $west] getBBox] xMax]}]] > $partition_channel} {
    set x [expr {$x - 0.144}]
    [$block findInst $east] setPlacementStatus PLACED
    place_inside $east $x $y $orient
  }
}
set spine_bottom [expr {$core_bottom + $bank_height}]
set spine_top [expr {$core_top - $bank_height}]

# codec at the spine's east end
# centred on the spine as far as the metadata memories above it allow
set ram_height 0
foreach name $ram_masters {
  set master [[ord::get_db] findMaster $name]
  set ram_height [expr {max($ram_height, [ord::dbu_to_microns [$master getHeight]])}]
}
set column_right 0
foreach name [list [lindex $banks_north 1] [lindex $banks_south 1]] {
  set column_right [expr {max($column_right, [ord::dbu_to_microns [[[$block findInst $name] getBBox] xMax]])}]
}
set codec_x [expr {$column_right + $partition_channel}]
set codec_y [expr {($spine_bottom + $spine_top - $codec_height) / 2}]
set codec_y [expr {min($codec_y, $core_top - $ram_height - $ram_halo - $codec_height)}]
set codec_y [expr {max($codec_y, $core_bottom)}]
place_inside $codec_instance $codec_x $codec_y R0

# metadata memories
# flush with the north edge above the codec, mirrored so that their pins on M4 face east
set x $codec_x
foreach name $ram_masters {
  set rams [instances_of $name]
  if {[llength $rams] != 1} {
    error "macros: [llength $rams] instances of $name"
  }
  set master [[ord::get_db] findMaster $name]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  place_inside [lindex $rams 0] $x [expr {$core_top - $height}] MY
  set x [expr {$x + $width + $ram_channel}]
}

cut_rows -endcap_master $tap_master -halo_width_x $partition_halo -halo_width_y $partition_halo
puts [format "macros: spine %.2f to %.2f um, codec at %.2f %.2f um" $spine_bottom $spine_top $codec_x $codec_y]
set report [open $results/outline.txt a]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "%s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]]
}
puts $report [format "spine %.3f %.3f %.3f %.3f" $core_left $spine_bottom $codec_x $spine_top]
close $report

source $flow_dir/top_pins.tcl
save_stage 2_2_macros
