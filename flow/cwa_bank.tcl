# outline, from the first synthesis at 50 % utilization
set die_width 118.314
set die_height 59.94
set core_margin 0.54

# register files
set macro_master fakeregfile_64x64
set macro_halo 1.08
set valid_ram_pattern *valid*

# pins
# each register file's lane of the line buses lies below it, the masks lie below the byte-valid file
set line_buses {in_data fill_data ev_data fwd_data}
set mask_buses {in_strb fill_mask ev_mask fwd_mask}
set pin_edge bottom
set pin_layers {M3 M5}
set clock_port clk
set spine_band_layer M6
set spine_band_share 0.34
set spine_band_position bottom

# power grid
# the M5 straps carry the rails' current to the M6 pins; at 0.12 um sign-off read 1.23% of drop on VDD and 1.24% on
# VSS at the register files' clock drivers, against the bank's 1% share, and 1.19% at 0.312 um. The drivers stand at
# the ends of the rows between the register files, where the nearest strap lies in the files' halo and takes no
# vias, so their current ran up to 2.3 um along the M1 rail (70 ohm/um). M2 rails over the M1 rails halve that
# resistance: 0.59% in a run of power and drop alone.
set rail_layers {M1 M2}
set strap_m5_width 0.312
set strap_m5_pitch 2.7
set strap_m6_width 0.288
set strap_m6_pitch 5.4

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# scan
set scan_chains 8
set scan_sync_pattern {*_sync.first*}

# placement and routing
set place_density 0.60
set signal_layers M2-M6
set clock_layers M4-M6
# slew repair on the extracted routes at SS: a setup repair buffer that drives eight register file mask pins came
# out of routing at 0.332 ns against the 0.32 ns limit, where placement had estimated it within
set route_slew_margin 5

# register files clocked ahead of the registers
# a file's 50 ps of hold and 8 ps of uncertainty exceed a write data path's clock to output and one gate, so a
# file pin at the registers' mean needs a hold buffer on most of its inputs; the writes into the files have over
# 200 ps of setup to spare at SS.
set file_clock_lead 35
