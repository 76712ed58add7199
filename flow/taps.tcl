set stage_in 2_3_power
source [file dirname [info script]]/open.tcl

set halo {}
if {[info exists macro_halo]} {
  set halo [list -halo_width_x $macro_halo -halo_width_y $macro_halo]
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master {*}$halo
global_connect
save_stage 2_4_taps
