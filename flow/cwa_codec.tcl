# outline, from the first synthesis at 50 % utilization
# 7054 um2 of cells, 1027 more once the flops have their scan twins and 62 of taps: a square core of 128 um.
set die_width 128.952
set die_height 129.06
set core_margin 0.54

# pins
# line and fill lanes face the spine on the west edge, sector and code pins the memory port on the east edge. The top's
# buses cross the codec from west to east at the spine's height, so their band runs through the middle.
set pin_script codec_pins.tcl
set pin_layers {M4 M6}
set clock_port clk
set spine_band_layer M6
set spine_band_share 0.34
set spine_band_position middle

# power grid
set rail_layers {M1}
set strap_m5_width 0.408
set strap_m5_pitch 2.7
set strap_m6_width 0.288
set strap_m6_pitch 5.4
set strap_m6_inside 1

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# scan
# chains run across the partition in stripes stacked by y, out and back, so both ends lie on the east edge
set scan_chains 28
set scan_edge right

# placement and routing
set place_density 0.60
set signal_layers M2-M6
set clock_layers M4-M6
