source [file dirname [info script]]/open.tcl

# die and rows
set row_height 0.27
set site_width 0.054
set rows [expr {int(($die_height - 2 * $core_margin) / $row_height + 1e-6)}]
set sites [expr {int(($die_width - 2 * $core_margin) / $site_width + 1e-6)}]
set core_top [expr {$core_margin + $rows * $row_height}]
set core_right [expr {$core_margin + $sites * $site_width}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source $flow_dir/scan_swap.tcl
save_stage 2_1_floorplan
