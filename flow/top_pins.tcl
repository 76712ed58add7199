# cache controller west across the spine, memory port east beside the codec's column, registers, clocks, resets and
# test north. Each pin goes on the layer whose free track lies nearest its place, two tracks from the last pin there.
proc port_bits {pattern} {
  lsort -dictionary [lmap bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name] || [$bterm getSigType] in {POWER GROUND}} continue
    set name
  }]
}

proc track_grid {layer across} {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$across eq "y"} {
    lassign [$grid getGridPatternY 0] start count spacing
  } else {
    lassign [$grid getGridPatternX 0] start count spacing
  }
  list [ord::dbu_to_microns $start] [ord::dbu_to_microns $spacing]
}

# pins: list of port and wanted place along the edge, in order; layers: proc giving the layers open at a place
proc place_edge {edge pins layers_at} {
  set die [$::block getDieArea]
  set across [expr {$edge in {west east} ? "y" : "x"}]
  switch $edge {
    west {set fixed [ord::dbu_to_microns [$die xMin]]}
    east {set fixed [ord::dbu_to_microns [$die xMax]]}
    north {set fixed [ord::dbu_to_microns [$die yMax]]}
  }
  set last {}
  foreach {port place} $pins {
    set best ""
    foreach layer [$layers_at $place] {
      lassign [track_grid $layer $across] origin pitch
      set previous [expr {[dict exists $last $layer] ? [dict get $last $layer] : -1e9}]
      set least [expr {max($place - 0.2, $previous + 2 * $pitch)}]
      set track [expr {$origin + ceil(($least - $origin) / $pitch - 1e-6) * $pitch}]
      if {$best eq "" || abs($track - $place) < abs($at - $place)} {
        set best $layer
        set at $track
      }
    }
    if {$across eq "y"} {
      place_pin -pin_name $port -layer $best -location [list $fixed $at] -force_to_die_boundary
    } else {
      place_pin -pin_name $port -layer $best -location [list $at $fixed] -force_to_die_boundary
    }
    dict set last $best $at
  }
}

proc spread {ports from to} {
  set pins {}
  set step [expr {($to - $from) / max(1, [llength $ports])}]
  set index 0
  foreach port $ports {
    lappend pins $port [expr {$from + ($index + 0.5) * $step}]
    incr index
  }
  return $pins
}

proc by_place {a b} {
  expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1] ? 1 : 0}
}

suppress_message PPL 70
set placed {}

# west: byte lanes of the write data and the forwarding data from south to north, then the addresses, and the
# handshakes at the north end
set lanes {}
for {set byte 0} {$byte < 64} {incr byte} {
  set lane {}
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
    lappend lane "cw_data\[$bit\]"
  }
  lappend lane "cw_strb\[$byte\]"
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
    lappend lane "fwd_data\[$bit\]"
  }
  lappend lane "fwd_mask\[$byte\]"
  lappend lanes $lane
}
set control [concat [port_bits cw_addr*] [port_bits cr_addr*] [port_bits fwd_hit] [port_bits fwd_valid] \
  [port_bits cw_valid] [port_bits cr_valid]]
set gated [lmap port $reset_gated_outputs {
  if {![string match c* $port]} continue
  set port
}]
set west [concat {*}$lanes $control $gated]
proc west_layers {place} {
  return $::pin_layers_horizontal
}
place_edge west [spread $west [expr {$spine_bottom + 1.0}] [expr {$spine_top - 1.0}]] west_layers
lappend placed {*}$west

# east: the memory port by channel, beside the codec and the memories above it
set east {}
foreach channel {ar r aw w b} {
  foreach port [port_bits m_axi_${channel}*] {
    if {$port ni $reset_gated_outputs} {
      lappend east $port
    }
  }
}
lappend east {*}[lmap port $reset_gated_outputs {
  if {![string match m_axi_* $port]} continue
  set port
}]
set codec_box [[$block findInst $codec_instance] getBBox]
proc east_layers {place} {
  return $::pin_layers_horizontal
}
place_edge east [spread $east [expr {[ord::dbu_to_microns [$codec_box yMin]] + 1.0}] [expr {$core_top - 1.0}]] \
  east_layers
lappend placed {*}$east

# north
# a partition's scan pins come in above the partition pin that they join; the clock and the test controls over the
# channel between the bank columns, rst_n over the channel east of the banks; the top's own chains spread over the
# width; the registers with their clock above the column east of the memories.
set north {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni [list $bank_master $codec_master]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      set pin [$iterm getBBox]
      set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$box xMin]), [$box xMax])}]
      lappend north [list [$bterm getName] [ord::dbu_to_microns $x]]
    }
  }
}
set north_banks [lmap name $banks_north {$block findInst $name}]
set channel_middle [expr {([[[lindex $north_banks 0] getBBox] xMax] + [[[lindex $north_banks 1] getBBox] xMin]) / 2}]
set channel_middle [ord::dbu_to_microns $channel_middle]
foreach port [list $clock_port scan_en test_mode] {
  lappend north [list $port $channel_middle]
}
set reset_channel [expr {([[[lindex $north_banks end] getBBox] xMax] + [$codec_box xMin]) / 2}]
lappend north [list rst_n [ord::dbu_to_microns $reset_channel]]
set codec_right [ord::dbu_to_microns [$codec_box xMax]]
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] && ([$bterm getNet] eq "NULL"
      || ![llength [[$bterm getNet] getITerms]])} {
    lappend chains $chain
  }
}
set chains [lsort -integer $chains]
set fabric_chains [lrange $chains end-[expr {$scan_chains_fabric - 1}] end]
set own {}
foreach chain [lrange $chains 0 end-$scan_chains_fabric] {
  lappend own "scan_in\[$chain\]" "scan_out\[$chain\]"
}
foreach {port place} [spread $own $core_left $codec_right] {
  lappend north [list $port $place]
}
set ram_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $ram_masters} {
    set ram_east [expr {max($ram_east, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
  }
}
set registers [concat [port_bits ahb_sel] [port_bits ahb_trans*] [port_bits ahb_write] [port_bits ahb_size*] \
  [port_bits ahb_burst*] [port_bits ahb_prot*] [port_bits ahb_ready] [port_bits ahb_addr*] [port_bits ahb_wdata*]]
set middle [expr {[llength $registers] / 2}]
set fabric [list $fabric_clock_port hresetn]
foreach chain $fabric_chains {
  lappend fabric "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set registers [concat [lrange $registers 0 $middle-1] $fabric [lrange $registers $middle end] [port_bits ahb_readyout] \
  [port_bits ahb_resp] [port_bits ahb_rdata*]]
foreach {port place} [spread $registers [expr {$ram_east + 1.0}] [expr {$codec_right - 1.0}]] {
  lappend north [list $port $place]
}

# over a partition only M7 is open
set covered {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $bank_master $codec_master]} {
    set box [$inst getBBox]
    if {[$box yMax] == [$core yMax]} {
      lappend covered [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
  }
}
proc north_layers {place} {
  foreach span $::covered {
    lassign $span left right
    if {$place > $left - 0.5 && $place < $right + 0.5} {
      return [lindex $::pin_layers_vertical end]
    }
  }
  return $::pin_layers_vertical
}
set north [lsort -command by_place $north]
set names [lmap pin $north {lindex $pin 0}]
if {[llength [lsort -unique $names]] != [llength $names]} {
  error "pins: a north port is placed twice"
}
place_edge north [concat {*}$north] north_layers
lappend placed {*}[lmap pin $north {lindex $pin 0}]

# every signal port has its edge
set missing [lmap bterm [$block getBTerms] {
  if {[$bterm getName] in $placed || [$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {[llength $missing]} {
  error "pins: no edge for [llength $missing] ports: [lrange $missing 0 9]"
}
puts "pins: [llength $west] west, [llength $east] east, [llength $north] north"
