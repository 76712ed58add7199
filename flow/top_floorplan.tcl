source [file dirname [info script]]/open.tcl

# outline from the partitions
proc size_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: no abstract of $name"
  }
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
proc rows_of {length} {
  expr {int(ceil($length / $::row_height - 1e-6))}
}
proc sites_of {length} {
  expr {int(ceil($length / $::site_width - 1e-6))}
}
set row_height 0.27
set site_width 0.054
lassign [size_of $bank_master] bank_width bank_height
lassign [size_of $codec_master] codec_width codec_height
set ram_height 0
foreach name $ram_masters {
  set ram_height [expr {max($ram_height, [lindex [size_of $name] 1])}]
}

set spine_rows [expr {round($spine_height / $row_height)}]
set rows [expr {2 * [rows_of $bank_height] + $spine_rows}]
set sites [expr {2 * [sites_of $bank_width] + 2 * [sites_of $partition_channel] + [sites_of $codec_width] \
  + [sites_of $memory_port_column]}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
if {$codec_height + $ram_halo + $ram_height > $core_height} {
  error "floorplan: the codec ($codec_height um) and the metadata memories ($ram_height um) do not fit in one column"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set report [open $results/outline.txt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $report [format "bank %.3f x %.3f um, codec %.3f x %.3f um, spine %.2f um (%d rows)" \
  $bank_width $bank_height $codec_width $codec_height [expr {$spine_rows * $row_height}] $spine_rows]
close $report

source $flow_dir/scan_swap.tcl
save_stage 2_1_floorplan
