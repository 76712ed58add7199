set stage_in 6_final
set sdc_later 1
source [file dirname [info script]]/open.tcl

# one sign-off mode's constraints, read as sign-off reads them: on the routed level with its extracted wires and built
# tree, so that the port budgets name this layout's register nearest the mean clock arrival at this corner
set ::clock_tree_built 1
read_spef $results/6_final.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_sdc $::env(MODE_SDC_FILE)
puts "mode sdc: $::env(SIGNOFF_MODE), $::env(MODE_SDC_FILE)"
