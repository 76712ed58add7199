set stage_in 2_2_macros
source [file dirname [info script]]/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset [expr {$strap_m6_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch -offset [expr {$strap_m7_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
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

# partitions: their M6 supply pins join the M7 straps
define_pdn_grid -name partitions -macro -cells [list $bank_master $codec_master] -halo $partition_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $via_m6_m7_cut_pitch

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
