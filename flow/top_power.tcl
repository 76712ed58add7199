set stage_in 2_2_macros
source [file dirname [info script]]/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and mesh
# the vertical pairs of M7 and M9 straddle the centre line of the first bank, and their pitches come from the distance
# between the two bank columns' centres
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set columns {}
foreach name [concat $banks_north $banks_south] {
  set box [[$block findInst $name] getBBox]
  lappend columns [expr {([$box xMin] + [$box xMax]) / 2000.0}]
}
set columns [lsort -real -unique $columns]
set centre [lindex $columns 0]
set column_distance [expr {[lindex $columns end] - $centre}]
proc pair_offset {centre core_x width spacing pitch} {
  # the first (VDD) strap's centre from the core's edge, with the pair's gap on the centre line
  set first [expr {$centre - $spacing / 2.0 - $width / 2.0 - $core_x}]
  return [format %.3f [expr {$first - floor($first / $pitch) * $pitch}]]
}
set strap_m7_pitch [format %.3f [expr {$column_distance / $strap_m7_sets_between_columns}]]
set mesh_m9_pitch [format %.3f [expr {$column_distance / $mesh_m9_sets_between_columns}]]
set strap_m7_offset [pair_offset $centre $core_x $strap_m7_width $strap_m7_spacing $strap_m7_pitch]
set mesh_m9_offset [pair_offset $centre $core_x $mesh_m9_width $mesh_m9_spacing $mesh_m9_pitch]
puts "power: M7 pairs at a pitch of $strap_m7_pitch um from $strap_m7_offset um, M9 pairs at $mesh_m9_pitch um from\
  $mesh_m9_offset um"

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset [expr {$strap_m6_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing -pitch $strap_m7_pitch \
  -offset $strap_m7_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $mesh_m8_width -pitch $mesh_m8_pitch -offset [expr {$mesh_m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_m9_width -spacing $mesh_m9_spacing -pitch $mesh_m9_pitch \
  -offset $mesh_m9_offset -starts_with POWER
set below [lindex $rail_layers 0]
foreach layer [concat [lrange $rail_layers 1 end] M5 M6 M7 M8 M9] {
  if {$layer eq "M7"} {
    add_pdn_connect -grid core -layers [list $below $layer] -cut_pitch $via_m6_m7_cut_pitch
  } elseif {$layer eq "M9"} {
    add_pdn_connect -grid core -layers [list $below $layer] -cut_pitch $via_m8_m9_cut_pitch
  } else {
    add_pdn_connect -grid core -layers [list $below $layer]
  }
  set below $layer
}

# partitions: their M6 supply pins join M7 straps of their own grid, a narrow pair astride the centre line at the
# core's pitch and two wide straps of each net beside the pair, which the M8 mesh crosses
set centre_pitch [expr {$strap_m7_width + $strap_m7_wide_spacing}]
foreach master [list $bank_master $codec_master] {
  set width [expr {[[[ord::get_db] findMaster $master] getWidth] / 1000.0}]
  set middle [expr {$width / 2.0}]
  # offsets from the partition's west edge: the narrow pair's VDD strap repeats at the core's pitch, and the wide
  # straps stand west of the pair's VDD strap and east of its VSS strap
  set pair_west [expr {$middle - $strap_m7_spacing / 2.0 - $centre_strap_m7_width}]
  set pair_east [expr {$middle + $strap_m7_spacing / 2.0 + $centre_strap_m7_width}]
  set regular [expr {$pair_west + $centre_strap_m7_width / 2.0}]
  set regular [format %.3f [expr {$regular - floor($regular / $strap_m7_pitch) * $strap_m7_pitch}]]
  set west [format %.3f [expr {$pair_west - $centre_straps_m7 * $centre_pitch + $strap_m7_width / 2.0}]]
  set east [format %.3f [expr {$pair_east + $strap_m7_wide_spacing + $strap_m7_width / 2.0}]]
  # the instance grid takes the place of the core grid's M7 over the partition
  define_pdn_grid -name centre_$master -macro -cells $master -halo $partition_halo -starts_with POWER
  add_pdn_stripe -grid centre_$master -layer M7 -width $centre_strap_m7_width -spacing $strap_m7_spacing \
    -pitch $strap_m7_pitch -offset $regular -starts_with POWER
  add_pdn_stripe -grid centre_$master -layer M7 -width $strap_m7_width -spacing $strap_m7_wide_spacing \
    -pitch $centre_pitch -number_of_straps $centre_straps_m7 -offset $west -nets VDD
  add_pdn_stripe -grid centre_$master -layer M7 -width $strap_m7_width -spacing $strap_m7_wide_spacing \
    -pitch $centre_pitch -number_of_straps $centre_straps_m7 -offset $east -nets VSS
  add_pdn_connect -grid centre_$master -layers {M6 M7} -cut_pitch $via_m6_m7_cut_pitch
  add_pdn_connect -grid centre_$master -layers {M7 M8}
}

# metadata memories: their supply pins run along M4, so M5 straps over them take them up
# the core's thin M5 straps gave the tag memory 2.3% of drop at sign-off, so the memories get wide straps of their own
define_pdn_grid -name rams -macro -cells $ram_masters -halo $ram_halo
add_pdn_stripe -grid rams -layer M5 -width $ram_strap_m5_width -pitch $ram_strap_m5_pitch \
  -offset [expr {$ram_strap_m5_pitch / 4}]
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

# the top's own straps stay off the partitions, whose band of M6 is left to the top's buses: obstructions over each
# partition hold them off while the grid is built, and go again afterwards
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $bank_master $codec_master]} continue
  set box [$inst getBBox]
  foreach layer {M5 M6} {
    lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
pdngen
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}
save_stage 2_3_power
