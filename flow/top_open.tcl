set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set_thread_count $::env(THREADS)
source $flow_dir/$level.tcl

# slow corner, the partitions by their timing views
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
# the register files are inside the banks, and the constraints derate them for flat timing
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach view $::env(PARTITION_LIBS) {
  read_liberty $view
}

if {[info exists stage_in]} {
  read_db $results/$stage_in.odb
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
  }
  foreach view $::env(PARTITION_LEFS) {
    read_lef $view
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
