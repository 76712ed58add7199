set stage_in 2_4_taps
source [file dirname [info script]]/top_open.tcl

global_placement -timing_driven -routability_driven -density $place_density
save_stage 3_1_global_place
