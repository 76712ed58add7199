set stage_in 2_3_power
source [file dirname [info script]]/open.tcl

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $partition_halo -halo_width_y $partition_halo
global_connect
save_stage 2_4_taps
