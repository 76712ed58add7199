# setup at the enables of the SRAM pins' clock gates, and with STAGE 6_final the slew at the SRAM clock pins,
# at the session's corner; run by the layout tool with the level's environment as the flow sets it
set stage_in $::env(STAGE)
source [file dirname [info script]]/../flow/open.tcl
source [file dirname [info script]]/../flow/partitions.tcl

set routed [expr {$stage_in eq "6_final"}]
set ::clock_tree_built [expr {$stage_in ne "3_3_place"}]
if {$routed} {
  read_spef $results/6_final.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# gates of the SRAM pins
set enables {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL"} continue
  foreach load [[$output getNet] getITerms] {
    if {[string match fake* [[[$load getInst] getMaster] getName]]} {
      lappend enables [get_pins [$inst getName]/ENA]
    }
  }
}
if {![llength $enables]} {
  error "no clock gate drives an SRAM pin"
}
set worst ""
foreach pin $enables {
  set slack [get_property [find_timing_paths -to $pin -path_delay max] slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}
puts [format "%s %s: %d gates of SRAM pins, worst enable setup slack %.1f ps at %s" $stage_in $corner \
  [llength $enables] $worst $worst_pin]

# slew at the SRAM clock pins
if {$routed} {
  set worst 0
  set count 0
  foreach cell [get_cells -quiet -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin name] ni {clk rclk wclk}} continue
      incr count
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts [format "%s %s: %d SRAM clock pins, worst slew %.1f ps at %s" $stage_in $corner $count $worst $worst_pin]
}
