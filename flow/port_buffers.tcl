# port buffers kept through repair
# setup repair may take out the buffer that buffer_ports put at a port, which leaves the port wired straight to logic.
# The ports that had one are noted after buffer_ports, and any that lost it gets a new one at its pin.
proc port_has_buffer {bterm} {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    return 0
  }
  return [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]
}

proc buffered_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getNet] ne "NULL" && [port_has_buffer $bterm]} {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}

proc restore_port_buffers {ports cell} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set restored 0
  foreach name $ports {
    set bterm [$block findBTerm $name]
    if {[port_has_buffer $bterm]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    regsub -all {[^A-Za-z0-9_]} $name _ base
    insert_buffer -buffer_cell $cell -net [get_nets [[$bterm getNet] getName]] -location [list $x $y] \
      -buffer_name port_$base -net_name port_$base
    incr restored
  }
  puts "port buffers put back: $restored"
  if {$restored} {
    detailed_placement
  }
}
