set stage_in 3_3_place
source [file dirname [info script]]/open.tcl

set name congestion
if {[info exists ::env(SPINE_RESERVE)]} {
  # the final revision's buses, as a share of the spine's M4 and M6 taken off before routing: its probe return and
  # the 8% more logic add about 464 nets along the spine to the base revision's 1,936, against 2,913 tracks
  set name congestion_final
  set south [[$block findInst [lindex $banks_south 0]] getBBox]
  set north [[$block findInst [lindex $banks_north 0]] getBBox]
  set codec [[$block findInst $codec_instance] getBBox]
  set box [list [ord::dbu_to_microns [[$block getCoreArea] xMin]] [ord::dbu_to_microns [$south yMax]] \
    [ord::dbu_to_microns [$codec xMin]] [ord::dbu_to_microns [$north yMin]]]
  foreach layer {M4 M6} {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $::env(SPINE_RESERVE)
  }
}

# the placement stays as it is: the routes serve the report alone
global_route -allow_congestion -congestion_report_file $results/$name.rpt -verbose

# nets across the spine between the bank pairs, counted by their route guides at the middle of the channel between
# the bank columns, against the tracks of each layer there
set west [[$block findInst [lindex $banks_north 0]] getBBox]
set east [[$block findInst [lindex $banks_north 1]] getBBox]
set cut [expr {([$west xMax] + [$east xMin]) / 2}]
set spine_bottom [[[$block findInst [lindex $banks_south 0]] getBBox] yMax]
set spine_top [$west yMin]
set crossing {}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set across 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMin] < $cut && [$box xMax] > $cut} {
      dict incr crossing [[$guide getLayer] getName]
      set across 1
    }
  }
  incr nets $across
}
set report [open $results/$name.txt w]
puts $report [format "nets across the cut at x = %.1f um between the bank pairs: %d" [ord::dbu_to_microns $cut] $nets]
foreach layer {M2 M4 M6} {
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
  set tracks [expr {($spine_top - $spine_bottom) / $pitch}]
  set used [expr {[dict exists $crossing $layer] ? [dict get $crossing $layer] : 0}]
  puts $report [format "%s: %d guides across, %d tracks in the spine's %.1f um" $layer $used $tracks \
    [ord::dbu_to_microns [expr {$spine_top - $spine_bottom}]]]
}
close $report
