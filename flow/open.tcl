set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set_thread_count $::env(THREADS)
source $flow_dir/$level.tcl

# one corner a session, the slow one unless CORNER says otherwise
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
}
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# partitions, at the top, by their abstracts and this corner's timing view
set partitions {}
if {[info exists ::env(PARTITIONS)]} {
  set partitions $::env(PARTITIONS)
}
foreach partition $partitions {
  read_liberty $partition/[file tail $partition]_[string tolower $corner].lib
}

if {[info exists stage_in]} {
  read_db $results/$stage_in.odb
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
  }
  foreach partition $partitions {
    read_lef $partition/[file tail $partition].lef
  }
  read_verilog $results/1_synth.v
  link_design $level
}

set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASR* DHL* DLL*}
if {[info exists stage_in]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
source $platform/setRC.tcl
# the platform gives the mesh layers no resistance, which stops any drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {![info exists sdc_later]} {
  read_sdc $::env(SDC_FILE)
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}
