set stage_in 2_2_macros
source [file dirname [info script]]/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# the M6 straps stop short of the spine band, which the obstruction there keeps free, and the supply pins are the
# M6 straps themselves.
define_pdn_grid -name core -voltage_domains CORE -pins M6
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 4}]
# where signal pins share M6 at the edge, the straps end at the core, so that no pin stands beside a strap's end
set m6_extent {-extend_to_boundary}
if {[info exists strap_m6_inside] && $strap_m6_inside} {
  set m6_extent {}
}
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset [expr {$strap_m6_pitch / 4}] \
  {*}$m6_extent
set below [lindex $rail_layers 0]
foreach layer [concat [lrange $rail_layers 1 end] M5 M6] {
  add_pdn_connect -grid core -layers [list $below $layer]
  set below $layer
}

# register files: their supply pins run along M4, so the M5 straps over them take them up
if {[info exists macro_master]} {
  define_pdn_grid -name rams -macro -cells $macro_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid rams -layers {M4 M5}
  add_pdn_connect -grid rams -layers {M5 M6}
}

pdngen
save_stage 2_3_power
