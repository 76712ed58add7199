set platform $::env(FLOW_HOME)/platforms/asap7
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
read_def $::env(DEF_FILE)

# cells, macros and pins, without the supply wires that would hide the cells
set options {}
foreach net {Power Ground} {
  lappend options -display_option [list "Nets/$net" false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
